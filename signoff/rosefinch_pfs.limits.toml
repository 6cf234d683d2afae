# Rosefinch-PFS, one flat level: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000 standard-cell instances

[limits]
ir_drop_pct = 2.0                  # static drop on each rail

[routing]
top_layer = "M7"                   # signals and clocks on M1 to M7
top_supply_layer = "M9"            # power on M8 and M9

[power]
macro_mw.fakeram7_64x256 = 2.5     # each SRAM macro, for the drop
macro_mw.fakeram_256x64 = 2.5

# CLOCKS BY MODE
[[timing.clock]]
name = "clk"                       # core clock, 850 MHz at SS 0.63 V 100 C
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "pclk"                      # APB clock, asynchronous to clk
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"                         # scan shift at 100 MHz
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = "noc_*"                     # adjacent NoC router, south edge
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "lmem_*"                    # local-memory write port, north edge
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "sem_*"                     # compute-core semaphore ports, north edge
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "apb_*"                     # APB, timed to pclk
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"                         # every other port and mode, clocks too
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# GOALS
# Descriptor reads share the response port, so 1000 is out of reach by construction.
# With 16 KiB descriptors the port's own ceiling is 996.
[[goal]]
figure = "bench_lmem_beats_per_kcycle"   # local-memory beats per 1000 core cycles, all channels active
min = 990

[[goal]]
figure = "bench_sem_to_req_cycles"       # semaphore increment at a port to the first dependent read request
max = 10

[[goal]]
figure = "die_area_um2"                  # outline fixed at RTL freeze: die 502.79 x 111.78 um, 4.5:1 at 52% starting utilization
min = 56190
max = 56215
