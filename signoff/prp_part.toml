include = "signoff/prp_part.limits.toml"
design = "designs/prp_part.json"

[files]
synth = "build/prp_part/synth.v"
odb = "build/prp_part/final.odb"
gds = "build/prp_part/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/prp_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prp_part.shift.sdc"]

# PORT BUDGETS
# Derived from the top in the constraints note: every port is registered at its pin, so the
# top keeps 700 ps of each core cycle on inputs and 800 ps on outputs, and the chains keep the
# top's shift budgets.
[[timing.port]]
name = ["rst_n", "down_*", "up_credit", "bist_start"]
modes = ["func", "shift"]
input_ns = [0.0, 0.700]

[[timing.port]]
name = ["down_*_credit", "up_*", "bist_done", "bist_fail*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.800]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 6.1]

# MACROS
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["tests/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib"
model = ["tests/models/fakeram7_128x64.v"]

# The bench is the top's, so the top's own SRAMs need their models here too.
[[macro]]
name = "fakeram7_64x256"
model = ["tests/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tests/models/fakeram7_256x32.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their SE pins on scan_en and the chains are added after floorplan and placement"

# POWER
# Full load is the steady part of the workload run, between the figures that it prints. The
# idle and partial-load figures come from the same check with -D load=idle -D from=idle_start_ns
# -D to=idle_end_ns, and with -D load=partial, whose steady part has one partition enabled.
[vars]
load = "workload"
from = "steady_start_ns"
to = "steady_end_ns"

[power]
workload = "+test=$load"
from_ns = "$from"
to_ns = "$to"
