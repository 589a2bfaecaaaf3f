include = ["signoff/floro_vsu.limits.toml", "signoff/floro_vsu_bumps.toml", "signoff/floro_vsu_common.toml"]
design = "design.json"
name = "floro_vsu_eco"
patience = 3

# The folder of the database under judgement: the last round's by default, and
# an earlier round's for its equivalence check (-D eco_dir=build/eco/round1).
[vars]
eco_dir = "build/eco/final"

# The ECO revision keeps the base revision's RTL and synthesized netlist, and
# its rounds change only the routed base database.
[files]
synth = "build/flow/results/asap7/floro_vsu/base/1_2_yosys.v"
odb = "$eco_dir/floro_vsu.odb"
gds = "$eco_dir/floro_vsu.gds"

[frozen]
start = "build/flow/final/floro_vsu.odb"
keep = ["ports", "clock_tree", "logic", "pins", "pin_order", "outline"]
reason = "timing ECO on the routed base database: only sizes, Vt flavours, added buffers and legal moves"

# power of the random-offset workload over its measured window, at the
# revision's period
[power]
workload = "+test=workload +seed=1 +period_ns=0.94"
from_ns = "measure_start_ns"
to_ns = "measure_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/floro_vsu_func.sdc"]
vars = { VSU_CLK_PERIOD_PS = "940" }

[[mode]]
name = "shift"
sdc = ["constraints/floro_vsu_shift.sdc"]

# the ECO revision's clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.94
uncertainty_ns = [0.008, 0.030]

# The locked limits' 980 ps entry comes first and matches clk, so the entry
# above never binds. This goal fails a revision whose constraints drifted back
# to the base period.
[[goal]]
figure = "period_ns"
max = 0.94
