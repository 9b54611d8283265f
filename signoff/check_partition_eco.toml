# The [frozen] table is generated from the ECO's removed cells (flow/eco_except.py).
include = ["signoff/check_partition.limits.toml", "signoff/check_partition_eco.frozen.toml"]
design = "build/eco/check_partition.json"

# The frozen partition's build; another can be named with -D frozen_dir=FOLDER.
[vars]
frozen_dir = "build/check_partition"

# The patched RTL's netlist and the ECO stage's database and GDS
[files]
synth = "build/check_partition_eco/synth.v"
odb = "build/check_partition_eco/finish.odb"
gds = "build/check_partition_eco/finish.gds"


# MACROS
[[macro]]
name = "fakeregfile_32x46"
lib = "build/views/fakeregfile_32x46.lib"
model = ["rtl/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
lib = "build/views/fakeregfile_64x64.lib"
model = ["rtl/macros/fakeregfile_64x64.v"]

# The bench runs the whole decoder around this partition.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/check_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/check_partition.shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after placement"
