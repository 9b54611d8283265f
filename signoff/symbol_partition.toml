include = "signoff/symbol_partition.limits.toml"
design = "designs/symbol_partition.json"

# The synth stage writes the netlist, the finish stage the database and GDS.
[files]
synth = "build/symbol_partition/synth.v"
odb = "build/symbol_partition/finish.odb"
gds = "build/symbol_partition/finish.gds"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
lib = "build/views/fakeregfile_128x64.lib"
model = ["rtl/macros/fakeregfile_128x64.v"]

# The bench runs the whole decoder around this partition.
[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/symbol_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/symbol_partition.shift.sdc"]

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
