# hawaiite_fex_h256, the 256-bin derivative: revision 4's function, clock gates, constraints and pins with 256
# histogram bins per channel, nine 1 kbyte SRAMs and ID revision 6. The sources are the low-power
# revision's copy with eco/h256.patch on top (make h256-src), which also names the top module, synthesized
# with clock-gate inference and laid out in an outline sized from its channels (flow/outline_h256.tcl).
include = "signoff/hawaiite_fex_h256.limits.toml"
design = "build/hawaiite_fex_h256/design.json"

[files]
synth = "build/hawaiite_fex_h256/synth/synth.v"
def = "build/hawaiite_fex_h256/final/final.def"
gds = "build/hawaiite_fex_h256/final/final.gds"

# The layout reads copies of the SRAM views with an antenna gate area on every input pin, because the
# kit's LEF has none and the router would otherwise leave those nets unprotected.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/hawaiite_fex_h256/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[mode]]
name = "func"
sdc = ["build/hawaiite_fex_h256/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/hawaiite_fex_h256/src/constraints/shift.sdc"]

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

# The base revision's runs that the twelve above leave out, on this revision with the restorer
# disabled, which must give the base revision's records
[[extra_bench]]
top = "hawaiite_fex_tb"
files = ["build/hawaiite_fex_h256/src/tb/fex_tb_pkg.sv", "build/hawaiite_fex_h256/src/tb/hawaiite_fex_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=workload +cases=build/hawaiite_fex_h256/src/tests/cases",
  "+test=backpressure +case=marker +seed=2 +cases=build/hawaiite_fex_h256/src/tests/cases",
  "+test=reset_core +seed=1 +cases=build/hawaiite_fex_h256/src/tests/cases",
  "+test=reset_ring +seed=1 +cases=build/hawaiite_fex_h256/src/tests/cases",
]

# power on the sustained workload, over the stretch of the run that carries pulses
[power]
workload = "+test=workload +restorer=on +cases=build/hawaiite_fex_h256/src/tests/cases"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# The chip's grid feeds the block at both ends of every met5 strap on the west and east edges. These points
# are copied from floorplan/power_sources.toml, which flow/pdn.tcl writes in the derivative's build.
sources.VPWR = [
  ["met5", 1.600, 1491.320],
  ["met5", 2395.800, 1491.320],
  ["met5", 1.600, 1391.320],
  ["met5", 2395.800, 1391.320],
  ["met5", 1.600, 1291.320],
  ["met5", 2395.800, 1291.320],
  ["met5", 1.600, 1191.320],
  ["met5", 2395.800, 1191.320],
  ["met5", 1.600, 1091.320],
  ["met5", 2395.800, 1091.320],
  ["met5", 1.600, 991.320],
  ["met5", 2395.800, 991.320],
  ["met5", 1.600, 891.320],
  ["met5", 2395.800, 891.320],
  ["met5", 1.600, 791.320],
  ["met5", 2395.800, 791.320],
  ["met5", 1.600, 691.320],
  ["met5", 2395.800, 691.320],
  ["met5", 1.600, 591.320],
  ["met5", 2395.800, 591.320],
  ["met5", 1.600, 491.320],
  ["met5", 2395.800, 491.320],
  ["met5", 1.600, 391.320],
  ["met5", 2395.800, 391.320],
  ["met5", 1.600, 291.320],
  ["met5", 2395.800, 291.320],
  ["met5", 1.600, 191.320],
  ["met5", 2395.800, 191.320],
  ["met5", 1.600, 91.320],
  ["met5", 2395.800, 91.320],
]
sources.VGND = [
  ["met5", 1.600, 1541.320],
  ["met5", 2395.800, 1541.320],
  ["met5", 1.600, 1441.320],
  ["met5", 2395.800, 1441.320],
  ["met5", 1.600, 1341.320],
  ["met5", 2395.800, 1341.320],
  ["met5", 1.600, 1241.320],
  ["met5", 2395.800, 1241.320],
  ["met5", 1.600, 1141.320],
  ["met5", 2395.800, 1141.320],
  ["met5", 1.600, 1041.320],
  ["met5", 2395.800, 1041.320],
  ["met5", 1.600, 941.320],
  ["met5", 2395.800, 941.320],
  ["met5", 1.600, 841.320],
  ["met5", 2395.800, 841.320],
  ["met5", 1.600, 741.320],
  ["met5", 2395.800, 741.320],
  ["met5", 1.600, 641.320],
  ["met5", 2395.800, 641.320],
  ["met5", 1.600, 541.320],
  ["met5", 2395.800, 541.320],
  ["met5", 1.600, 441.320],
  ["met5", 2395.800, 441.320],
  ["met5", 1.600, 341.320],
  ["met5", 2395.800, 341.320],
  ["met5", 1.600, 241.320],
  ["met5", 2395.800, 241.320],
  ["met5", 1.600, 141.320],
  ["met5", 2395.800, 141.320],
  ["met5", 1.600, 41.320],
  ["met5", 2395.800, 41.320],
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
