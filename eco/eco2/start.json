{
 "def_digest": "83b3fc867f85bca6ce40771eec57fc84f1116c448c0a0f57820e87fb880b1dd2",
 "layout_tool": "0.25.0 source=a6fef608b6be",
 "components": 294054,
 "placed_cells": 31622,
 "wire_length_um": 1903618.4,
 "clock_cells": 3336,
 "clock_wire_um": 184329.1,
 "threads": "8"
}
