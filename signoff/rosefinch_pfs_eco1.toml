include = "signoff/rosefinch_pfs.limits.toml"
name = "rosefinch_pfs_eco1"
design = "design.json"
patience = 4

# Release 1.1: the ERROR_TAG ECO on release 1.0's layout, judged from the
# patched copy of the checkout against the patched RTL and its synthesis
[vars]
variant = "eco1_fix"

[files]
synth = "build/flow/results/asap7/rosefinch_pfs/eco1_synth/1_2_yosys.v"
odb = "build/flow/results/asap7/rosefinch_pfs/$variant/6_final.odb"
gds = "build/flow/results/asap7/rosefinch_pfs/$variant/6_final.gds"

# RELEASE 1.0 LAYOUT
[frozen]
start = "build/flow/results/asap7/rosefinch_pfs/fix2/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_tracker.err_beat_tag*", "u_tracker.read_word_q[1]*", "u_tracker.read_word_q[2]*", "u_tracker.read_word_q[3]*", "u_tracker.read_word_q[4]*", "u_tracker.read_word_q[5]*", "u_apb.select_q[10]*", "u_apb.error_kind_q*", "u_apb.error_beat_tag_q*", "u_apb.error_due_tag_q*", "u_apb.error_channel_q*"]
reason = "the ECO's 36 new registers join leaf nets of the release 1.0 clock tree, which keeps its cells and places"

# ECO TARGETS
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# Twice the 537 cells that the patched synthesis adds (plan, section Release 1.1)
[[goal]]
figure = "cells_added"
max = 1074

# 387 nets for the additions and room for 106 repair cells (plan, section Release 1.1)
[[goal]]
figure = "nets_rerouted"
max = 600

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/rosefinch_pfs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rosefinch_pfs_shift.sdc"]

# TEST PORT BUDGETS
# The specification gives no budget for scan ports in func or for any port in shift.
[[timing.port]]
name = "scan_*"                    # chains 0 to 14 on clk (470 ps), chain 15 on pclk (4.0 ns)
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "*"                         # tester budget in scan shift, 40% of the 10 ns period
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["noc_req_flit[42]", "noc_req_flit[43]", "noc_req_flit[44]", "noc_req_flit[45]", "noc_req_flit[46]", "noc_req_flit[47]", "noc_req_flit[48]", "noc_req_flit[49]", "noc_req_flit[50]", "noc_req_flit[51]", "noc_req_flit[52]", "noc_req_flit[53]", "noc_req_flit[54]", "noc_req_flit[55]", "noc_req_flit[56]", "noc_req_flit[57]", "noc_req_flit[58]", "noc_req_flit[59]", "noc_req_flit[60]", "noc_req_flit[61]", "noc_req_flit[62]", "noc_req_flit[63]"]
reason = "flit bits [63:42] are zero by the specification (NoC read request); the 40-bit address fills [41:8]"

# CROSSINGS
# The request synchronizer takes its synchronous clear from the stretched core reset.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_q"]
to = ["u_apb.u_req_sync.meta_q"]
gated_by = ["u_core_reset.*stretch_q"]
reason = "APB request into clk through the two-flop u_req_sync, which the stretched core reset clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ack_q"]
to = ["u_apb.u_ack_sync.meta_q"]
reason = "register acknowledge back into pclk through the two-flop u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.running_q"]
to = ["u_apb.u_run_sync.meta_q"]
reason = "core running status into pclk through the two-flop u_run_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_addr_q", "u_apb.hold_wdata_q", "u_apb.hold_write_q"]
reason = "address, write data and direction are held in pclk while the request is high, and clk samples them only after u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.rdata_q", "u_apb.error_q"]
reason = "read data and error flag are held in clk while the acknowledge is high, and pclk samples them only after u_ack_sync"

# Mode func only: in shift, test_mode routes the raw resets straight to the core and APB resets,
# and the SDC times them against their clocks there.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset is asserted asynchronously and released through the release flops of u_core_reset"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset is asserted asynchronously and released through the release flops of u_apb_reset"

# Mode shift needs no entry: with every scan flop shifting, no crossing is searched there.

# SCAN
# The synthesized netlist has no scan: flow/scan_swap.tcl swaps the flops in the database.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis, and the chains are stitched in the layout"

# EQUIVALENCE WITH THE RTL
# Synthesis replaces bit 1 of the unreset slot_wrap_q, whose input is always
# 1 (channel * 20 + 18), by a constant, and keeps one flop for
# consume_below_q[1] and the equal consume_select_q[0]. What they feed is
# compared on the check's random runs.
[[retimed]]
registers = ["g_addrgen*.u_addrgen.slot_wrap_q", "u_sema.consume_below_q"]
reason = "synthesis ties the constant bit 1 of the unreset slot_wrap_q to 1 and merges consume_below_q[1] with the equal consume_select_q[0]"
