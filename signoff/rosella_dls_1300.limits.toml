# Rosella-DLS, flat ASAP7 block, 1.30 GHz speed grade: the specification's limits.
kind = "block"
kit = "asap7"
cells = 96000                      # ceiling: twice the 48,000-cell estimate

[limits]
ir_drop_pct = 2.0                  # static drop per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power from the top

[power]
# SRAM power scaled from 1.188 GHz by 1300/1188 and rounded up
macro_mw = { fakeram7_256x32 = 1.65, fakeram_256x64 = 1.65, fakeram_256x128 = 2.75 }

[timing]
max_delay_ns = 0.75                # longest bound on a crossing or an asynchronous input, below one pixel-pair period

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = ["clk_pix"]                 # pixel-pair clock, 1.30 GHz
modes = ["func"]
period_ns = 0.7692
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_ring"]                # register ring clock, 50 MHz, asynchronous
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.4]

# CLOCKS, SCAN SHIFT MODE
[[timing.clock]]
name = ["clk_pix"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_ring"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.4]

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = ["la_*", "dp_*"]            # lookahead and display streams, west
modes = ["func"]
input_ns = [0.0, 0.38]

[[timing.port]]
name = ["front_*"]                 # front output, east
modes = ["func"]
output_ns = [0.0, 0.34]

[[timing.port]]
name = ["rear_*"]                  # rear output, east, crosses the die
modes = ["func"]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["ring_*"]                  # register ring, north
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# DRIVERS AND LOADS, EVERY PORT AND MODE
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# TARGETS MEASURED BY THE TESTBENCH
[[goal]]
figure = "bench_pixels_per_cycle"  # sustained workload, FIGURE pixels_per_cycle
min = 2.0

[[goal]]
figure = "bench_max_latency_cycles"   # FIGURE latency_cycles, every run
max = 20

# OUTLINE, FIXED AT RTL FREEZE
# Die 159.786 x 123.660 um: a core of 157.626 x 121.500 um (1.30:1) that
# holds the frozen RTL's synthesized cells and SRAMs at 54%, and 1.08 um
# to the die edge on every side.
[[goal]]
figure = "die_area_um2"
min = 19750
max = 19770
