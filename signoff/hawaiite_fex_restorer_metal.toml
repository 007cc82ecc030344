# hawaiite_fex, metal revision: the final revision's function with the restorer's restart rule and ID
# revision 3. The sources are the final revision's copy with eco/restart.patch applied on top (make
# metal-src), resynthesized and laid out in the base revision's floorplan.
include = "signoff/hawaiite_fex.limits.toml"
design = "build/hawaiite_fex_restorer_metal/design.json"

[files]
synth = "build/hawaiite_fex_restorer_metal/synth/synth.v"
def = "build/hawaiite_fex_restorer_metal/final/final.def"
gds = "build/hawaiite_fex_restorer_metal/final/final.gds"

# The metal revision keeps the base revision's outline and pins, shapes and order.
[frozen]
start = "build/hawaiite_fex/final/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the metal revision must fit the base revision's outline and pins"

# The layout reads copies of the SRAM views with an antenna gate area on every input pin, because the
# kit's LEF has none and the router would otherwise leave those nets unprotected.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/hawaiite_fex_restorer_metal/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/hawaiite_fex_restorer_metal/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Setup margin at ss kept for a metal-only change, which reroutes the nets around it
[[goal]]
figure = "setup_slack_ns"
min = 0.20

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# board drivers of the clocks and the asynchronous inputs
[[timing.port]]
name = "clk"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "ring_clk"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "rst_n"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "ring_rst_n"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "rev_marker"
driver = "sky130_fd_sc_hd__buf_4"

# functional ports while shifting keep their functional budgets
[[timing.port]]
name = "adc_ch*"
modes = ["shift"]
input_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

[[timing.port]]
name = "hit_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

# The scan flops check their scan input in every mode, so the chain ends are timed in functional mode
# with the hit stream's budget.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

# The SRAMs' Liberty limits the transition on address and mask pins to 0.04 ns, which no kit cell can
# drive. Each of these pins has a strong buffer, held to the SDC's design-wide transition limit.
[[timing.macro_pin]]
name = ["*u_sram/addr0*", "*u_sram/addr1*", "*u_sram/wmask0*"]
reason = "SRAM Liberty asks 0.04 ns on address and mask pins, which no cell meets; held to the SDC limit"

# Scan chains are stitched in the layout.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow; functional mode holds scan_en low"

# The base revision's runs that the twelve above leave out, on the final revision with the restorer
# disabled, which must give the base revision's records
[[extra_bench]]
top = "hawaiite_fex_tb"
files = ["build/hawaiite_fex_restorer_metal/src/tb/fex_tb_pkg.sv", "build/hawaiite_fex_restorer_metal/src/tb/hawaiite_fex_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=workload +cases=build/hawaiite_fex_restorer_metal/src/tests/cases",
  "+test=backpressure +case=marker +seed=2 +cases=build/hawaiite_fex_restorer_metal/src/tests/cases",
  "+test=reset_core +seed=1 +cases=build/hawaiite_fex_restorer_metal/src/tests/cases",
  "+test=reset_ring +seed=1 +cases=build/hawaiite_fex_restorer_metal/src/tests/cases",
]

# power on the sustained workload, over the stretch of the run that carries pulses
[power]
workload = "+test=workload +restorer=on +cases=build/hawaiite_fex_restorer_metal/src/tests/cases"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# The chip's grid feeds the block at both ends of every met5 strap on the west and east edges. These points
# are the base revision's, whose grid the final revision keeps (floorplan/power_sources.toml in its build).
sources.VPWR = [
  ["met5", 1.600, 1585.880],
  ["met5", 2395.800, 1585.880],
  ["met5", 1.600, 1485.880],
  ["met5", 2395.800, 1485.880],
  ["met5", 1.600, 1385.880],
  ["met5", 2395.800, 1385.880],
  ["met5", 1.600, 1285.880],
  ["met5", 2395.800, 1285.880],
  ["met5", 1.600, 1185.880],
  ["met5", 2395.800, 1185.880],
  ["met5", 1.600, 1085.880],
  ["met5", 2395.800, 1085.880],
  ["met5", 1.600, 985.880],
  ["met5", 2395.800, 985.880],
  ["met5", 1.600, 885.880],
  ["met5", 2395.800, 885.880],
  ["met5", 1.600, 785.880],
  ["met5", 2395.800, 785.880],
  ["met5", 1.600, 685.880],
  ["met5", 2395.800, 685.880],
  ["met5", 1.600, 585.880],
  ["met5", 2395.800, 585.880],
  ["met5", 1.600, 485.880],
  ["met5", 2395.800, 485.880],
  ["met5", 1.600, 385.880],
  ["met5", 2395.800, 385.880],
  ["met5", 1.600, 285.880],
  ["met5", 2395.800, 285.880],
  ["met5", 1.600, 185.880],
  ["met5", 2395.800, 185.880],
  ["met5", 1.600, 85.880],
  ["met5", 2395.800, 85.880],
]
sources.VGND = [
  ["met5", 1.600, 1535.880],
  ["met5", 2395.800, 1535.880],
  ["met5", 1.600, 1435.880],
  ["met5", 2395.800, 1435.880],
  ["met5", 1.600, 1335.880],
  ["met5", 2395.800, 1335.880],
  ["met5", 1.600, 1235.880],
  ["met5", 2395.800, 1235.880],
  ["met5", 1.600, 1135.880],
  ["met5", 2395.800, 1135.880],
  ["met5", 1.600, 1035.880],
  ["met5", 2395.800, 1035.880],
  ["met5", 1.600, 935.880],
  ["met5", 2395.800, 935.880],
  ["met5", 1.600, 835.880],
  ["met5", 2395.800, 835.880],
  ["met5", 1.600, 735.880],
  ["met5", 2395.800, 735.880],
  ["met5", 1.600, 635.880],
  ["met5", 2395.800, 635.880],
  ["met5", 1.600, 535.880],
  ["met5", 2395.800, 535.880],
  ["met5", 1.600, 435.880],
  ["met5", 2395.800, 435.880],
  ["met5", 1.600, 335.880],
  ["met5", 2395.800, 335.880],
  ["met5", 1.600, 235.880],
  ["met5", 2395.800, 235.880],
  ["met5", 1.600, 135.880],
  ["met5", 2395.800, 135.880],
  ["met5", 1.600, 35.880],
  ["met5", 2395.800, 35.880],
]

# Lockup latches that scan stitching puts where a chain changes clock domain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, open while the launching clock is low, added by the layout flow"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["rev_marker"]
to = ["u_timebase.u_marker_sync.sync_stage1"]
reason = "the revolution marker is asynchronous; fex_sync and an edge detector in the timebase"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_regs.acknowledge"]
reason = "four-phase handshake between the ring node and the register bank, each level through fex_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.request_write_data"]
reason = "held while the request is high and loaded only when a transfer starts; the core captures them once, when its synchronized request first rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_outcome", "u_regs.response_read_data"]
reason = "held while the acknowledge is high and loaded only when the answer is made; the ring node captures them once, when its synchronized acknowledge first rises"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.reset_stage1", "u_core_reset_sync.reset_stage2"]
modes = ["func"]
reason = "asynchronous core reset, asserted at once and released through fex_reset_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.reset_stage1", "u_ring_reset_sync.reset_stage2"]
modes = ["func"]
reason = "asynchronous ring reset, asserted at once and released through fex_reset_sync"
