{
 "def_digest": "7f74ccb53f4e2759f30d36efa313749f9c5131a97905d1e1c279dfa46f20adc0",
 "layout_tool": "0.25.0 source=a6fef608b6be",
 "components": 293367,
 "placed_cells": 31022,
 "wire_length_um": 1961527.1,
 "threads": "8"
}
