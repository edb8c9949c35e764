# ---------------------------------------------------------------------------
# spb.toml    sign-off configuration of the spb block
# ---------------------------------------------------------------------------

include = "signoff/spb.limits.toml"
design  = "design.json"

# Another build folder or stage: -D build=build/NAME -D layout=dplace
[vars]
build  = "build/spb"
layout = "finish"

[files]
synth = "$build/synth/spb.v"
def   = "$build/$layout/spb.def"
gds   = "$build/finish/spb.gds"

# ---------------------------------------------------------------------------
# Macros: the kit's SRAMs, simulated by the bench's own models
# ---------------------------------------------------------------------------

# The LEF copies give every input pin a gate area for the antenna rule, which the kit's lack.
[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef   = "$build/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "$build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift/shift.sdc"]

# ---------------------------------------------------------------------------
# Ports and macro pins
# ---------------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# The tester's budget while shifting: a fifth of the 50 ns period each way
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 10.0]

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM view limits these pins to 0.04 ns, which no cell drives at ss; the SDC holds them to its own limit"

# ---------------------------------------------------------------------------
# Scan, added after synthesis
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow, which also moves the test enable of every clock gate from 0 to scan_en"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "AHB-Lite ports of full width: every register and table entry holds at most 8 bits, and SEQ and NONSEQ are served alike"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_sftx_n", "rst_sfrx_n", "rst_spw_n", "hresetn"]
modes  = ["func"]
reason = "reset pins assert at any time and are released by a reset_sync in each domain"

[[crossing]]
scheme = "reset"
from   = ["u_los_monitor.los"]
to     = ["u_los_monitor.u_reset_sync_loss.stage"]
reason = "loss of signal, declared in clk_core, clears the clk_sfrx decode pipeline through its own reset_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_los_monitor.los", "u_stop_sftx.stop_ack", "u_stop_spw.stop_ack", "u_reset_pipe_core.stage",
          "u_reset_pipe_link.stage", "u_reset_pipe_sftx.stage", "u_reset_pipe_sfrx.stage", "u_reset_pipe_spw.stage"]
reason = "levels read in another domain through a sync_bit: loss of signal, stop acknowledges and each domain's up state"

[[crossing]]
scheme = "synchroniser"
from   = ["pm_stop_req"]
reason = "stop requests from the power controller, synchronized in each stopping domain and in clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["*.wr_gray", "*.rd_gray"]
reason = "Gray pointers of the async_fifo crossings"

[[crossing]]
scheme = "synchroniser"
from   = ["*.src_toggle", "*.dst_toggle", "*.req_toggle", "*.ack_toggle"]
reason = "request and acknowledge toggles of the held-data handshakes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_lookup.abort_toggle"]
reason = "one toggle a port for each flush that removes a written part, read by the ingress unit through a sync_bit when its FIFO restarts"

[[crossing]]
scheme = "synchroniser"
from   = ["*.near_request", "*.near_answer", "*.near_block"]
reason = "side-up handshake of every crossing, by which each side sees the other's reset and blocks before cleared pointers arrive"

[[crossing]]
scheme = "synchroniser"
from   = ["*.los_gray"]
reason = "two-bit Gray count on the free-running clk_sfrx, watched in clk_core for loss of signal"

[[crossing]]
scheme = "qualified"
from   = ["*.mem", "*.src_hold", "*req_hold", "*resp_hold"]
reason = "FIFO words and held data, read only after the synchronized pointer or toggle shows them"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# The chip's core ring feeds the met5 straps only at the west and east edges of the block.
[power]
mode = "func"
sources.VPWR = [
    ["met5", 1.00, 55.88], ["met5", 2917.24, 55.88],
    ["met5", 1.00, 115.88], ["met5", 2917.24, 115.88],
    ["met5", 1.00, 175.88], ["met5", 2917.24, 175.88],
    ["met5", 1.00, 235.88], ["met5", 2917.24, 235.88],
    ["met5", 1.00, 295.88], ["met5", 2917.24, 295.88],
    ["met5", 1.00, 355.88], ["met5", 2917.24, 355.88],
    ["met5", 1.00, 415.88], ["met5", 2917.24, 415.88],
    ["met5", 1.00, 475.88], ["met5", 2917.24, 475.88],
    ["met5", 1.00, 535.88], ["met5", 2917.24, 535.88],
    ["met5", 1.00, 595.88], ["met5", 2917.24, 595.88],
    ["met5", 1.00, 655.88], ["met5", 2917.24, 655.88],
    ["met5", 1.00, 715.88], ["met5", 2917.24, 715.88],
    ["met5", 1.00, 775.88], ["met5", 2917.24, 775.88],
    ["met5", 1.00, 835.88], ["met5", 2917.24, 835.88],
    ["met5", 1.00, 895.88], ["met5", 2917.24, 895.88],
    ["met5", 1.00, 955.88], ["met5", 2917.24, 955.88],
    ["met5", 1.00, 1015.88], ["met5", 2917.24, 1015.88],
    ["met5", 1.00, 1075.88], ["met5", 2917.24, 1075.88],
    ["met5", 1.00, 1135.88], ["met5", 2917.24, 1135.88],
    ["met5", 1.00, 1195.88], ["met5", 2917.24, 1195.88],
    ["met5", 1.00, 1255.88], ["met5", 2917.24, 1255.88],
    ["met5", 1.00, 1315.88], ["met5", 2917.24, 1315.88],
    ["met5", 1.00, 1375.88], ["met5", 2917.24, 1375.88],
    ["met5", 1.00, 1435.88], ["met5", 2917.24, 1435.88],
    ["met5", 1.00, 1495.88], ["met5", 2917.24, 1495.88],
    ["met5", 1.00, 1555.88], ["met5", 2917.24, 1555.88],
    ["met5", 1.00, 1615.88], ["met5", 2917.24, 1615.88],
    ["met5", 1.00, 1675.88], ["met5", 2917.24, 1675.88],
    ["met5", 1.00, 1735.88], ["met5", 2917.24, 1735.88],
    ["met5", 1.00, 1795.88], ["met5", 2917.24, 1795.88],
    ["met5", 1.00, 1855.88], ["met5", 2917.24, 1855.88],
    ["met5", 1.00, 1915.88], ["met5", 2917.24, 1915.88],
]
sources.VGND = [
    ["met5", 1.00, 25.88], ["met5", 2917.24, 25.88],
    ["met5", 1.00, 85.88], ["met5", 2917.24, 85.88],
    ["met5", 1.00, 145.88], ["met5", 2917.24, 145.88],
    ["met5", 1.00, 205.88], ["met5", 2917.24, 205.88],
    ["met5", 1.00, 265.88], ["met5", 2917.24, 265.88],
    ["met5", 1.00, 325.88], ["met5", 2917.24, 325.88],
    ["met5", 1.00, 385.88], ["met5", 2917.24, 385.88],
    ["met5", 1.00, 445.88], ["met5", 2917.24, 445.88],
    ["met5", 1.00, 505.88], ["met5", 2917.24, 505.88],
    ["met5", 1.00, 565.88], ["met5", 2917.24, 565.88],
    ["met5", 1.00, 625.88], ["met5", 2917.24, 625.88],
    ["met5", 1.00, 685.88], ["met5", 2917.24, 685.88],
    ["met5", 1.00, 745.88], ["met5", 2917.24, 745.88],
    ["met5", 1.00, 805.88], ["met5", 2917.24, 805.88],
    ["met5", 1.00, 865.88], ["met5", 2917.24, 865.88],
    ["met5", 1.00, 925.88], ["met5", 2917.24, 925.88],
    ["met5", 1.00, 985.88], ["met5", 2917.24, 985.88],
    ["met5", 1.00, 1045.88], ["met5", 2917.24, 1045.88],
    ["met5", 1.00, 1105.88], ["met5", 2917.24, 1105.88],
    ["met5", 1.00, 1165.88], ["met5", 2917.24, 1165.88],
    ["met5", 1.00, 1225.88], ["met5", 2917.24, 1225.88],
    ["met5", 1.00, 1285.88], ["met5", 2917.24, 1285.88],
    ["met5", 1.00, 1345.88], ["met5", 2917.24, 1345.88],
    ["met5", 1.00, 1405.88], ["met5", 2917.24, 1405.88],
    ["met5", 1.00, 1465.88], ["met5", 2917.24, 1465.88],
    ["met5", 1.00, 1525.88], ["met5", 2917.24, 1525.88],
    ["met5", 1.00, 1585.88], ["met5", 2917.24, 1585.88],
    ["met5", 1.00, 1645.88], ["met5", 2917.24, 1645.88],
    ["met5", 1.00, 1705.88], ["met5", 2917.24, 1705.88],
    ["met5", 1.00, 1765.88], ["met5", 2917.24, 1765.88],
    ["met5", 1.00, 1825.88], ["met5", 2917.24, 1825.88],
    ["met5", 1.00, 1885.88], ["met5", 2917.24, 1885.88],
]
