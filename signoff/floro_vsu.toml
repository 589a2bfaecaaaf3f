include = ["signoff/floro_vsu.limits.toml", "signoff/floro_vsu_bumps.toml", "signoff/floro_vsu_common.toml"]
design = "design.json"

# The block is flat at about 120,000 cells, so every tool gets three times its
# usual time.
patience = 3

[files]
synth = "build/flow/results/asap7/floro_vsu/base/1_2_yosys.v"
odb = "build/flow/final/floro_vsu.odb"
gds = "build/flow/final/floro_vsu.gds"

# power of the random-offset workload over its measured window
[power]
workload = "test=workload,seed=1"
from_ns = "measure_start_ns"
to_ns = "measure_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/floro_vsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/floro_vsu_shift.sdc"]
