include = ["signoff/prp_top.limits.toml", "signoff/prp_top.sources.toml"]
design = "design.json"
# The top is flat at sign-off, about 119,000 cells with the partitions, and its tools need
# more than the default time.
patience = 3

[files]
synth = "build/prp_top/synth.v"
odb = "build/prp_top/final.odb"
gds = "build/prp_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/prp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prp_top.shift.sdc"]

# PORT BUDGETS
# The chains keep a budget in the functional mode too, where scan_en holds them off, so that
# the stitched chains stay constrained.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# MACROS
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["tests/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib"
model = ["tests/models/fakeram7_256x32.v"]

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

[[macro]]
name = "prp_part"
lef = "build/prp_part/prp_part.lef"
gds = "build/prp_part/final.gds"
lib = { slow = "build/prp_part/prp_part_ss.lib", typical = "build/prp_part/prp_part_tt.lib", fast = "build/prp_part/prp_part_ff.lib" }

# UNREAD PORTS
[[allow]]
what = "unread_input"
names = ["eph_data[52]", "eph_data[53]", "eph_data[54]", "eph_data[55]", "eph_data[56]", "eph_data[57]", "eph_data[58]", "eph_data[59]"]
reason = "reserved bits of the ephemeris word, which the interface note (Ephemeris stream) leaves ignored"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their SE pins on scan_en and the chains are added after floorplan and placement"

[[retimed]]
registers = ["u_seq.window_next[0]", "u_seq.window_next[1]", "u_seq.window_next[2]", "u_seq.window_next[3]"]
reason = "the low four bits of window_next only ever load ones, since the window is a multiple of PERIOD (48) less one, so synthesis ties them off"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside resets, each through its own prp_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "resets are held inactive by the tester while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["ring_req", "core_ack"]
reason = "toggle request and acknowledge of the ring handshake"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "ring_sync_rst_n"]
reason = "each domain's synchronized reset copied into the other domain"

[[crossing]]
scheme = "qualified"
from = ["ring_write", "ring_addr", "ring_wdata", "core_rdata"]
reason = "frame fields and read data held while the handshake toggle crosses"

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

# BUMPS
# The supply sources are the bumps that the floorplan stage places, copied here so that a
# clean checkout can be signed off. The run checks the copy against the floorplan's own.
[[rebuilt]]
committed = "signoff/prp_top.sources.toml"
built = "build/prp_top/power_sources.toml"
