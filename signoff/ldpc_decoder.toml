# The floorplan writes the bump points, and the finish stage stops when this copy differs from them.
include = ["signoff/ldpc_decoder.limits.toml", "signoff/ldpc_decoder.sources.toml"]
design = "$design_file"
# The flat top holds all five partitions, about five times the largest one, so tools get three times the time.
patience = 3

# The design description and the check-node partition's build; the late ECO's configuration
# (ldpc_decoder_eco.toml) names its own.
[vars]
design_file = "designs/ldpc_decoder.json"
check_dir = "build/check_partition"
check_report = "build/signoff/check_partition/report.json"
top_dir = "build/ldpc_decoder"

# The synth stage writes the netlist, the finish stage the database and GDS.
[files]
synth = "build/ldpc_decoder/synth.v"
odb = "$top_dir/finish.odb"
gds = "$top_dir/finish.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"
lib = "build/views/fakeram_256x64.lib"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_32x46"
lib = "build/views/fakeregfile_32x46.lib"
model = ["rtl/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
lib = "build/views/fakeregfile_64x64.lib"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lib = "build/views/fakeregfile_128x64.lib"
model = ["rtl/macros/fakeregfile_128x64.v"]

# HARDENED PARTITIONS
# The partitions' flow writes each abstract and one timing view per corner,
# each view from a session with that corner alone and the view constraints.
[[macro]]
name = "check_partition"
lef = "$check_dir/check_partition.lef"
gds = "$check_dir/finish.gds"
report = "$check_report"
lib = { slow = "$check_dir/check_partition_slow.lib", typical = "$check_dir/check_partition_typical.lib", fast = "$check_dir/check_partition_fast.lib" }

[[macro]]
name = "symbol_partition"
lef = "build/symbol_partition/symbol_partition.lef"
gds = "build/symbol_partition/finish.gds"
lib = { slow = "build/symbol_partition/symbol_partition_slow.lib", typical = "build/symbol_partition/symbol_partition_typical.lib", fast = "build/symbol_partition/symbol_partition_fast.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ldpc_decoder.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_decoder.shift.sdc"]

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously at the pins and release through a reset synchronizer in each domain they clear"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "the synchronizers stay out of the scan chains, so shift leaves the reset paths as they are in functional mode"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after placement"

# AXI FIELDS
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]",
         "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]",
         "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]",
         "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]",
         "s_axi_wdata[31]"]
reason = "registers are word aligned and no writable field uses data bits 5 to 7 or 16 to 31"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI response is OKAY"

[[allow]]
what = "constant_output"
names = ["s_axi_rdata[16]", "s_axi_rdata[17]", "s_axi_rdata[19]", "s_axi_rdata[20]", "s_axi_rdata[21]", "s_axi_rdata[23]",
         "s_axi_rdata[24]", "s_axi_rdata[25]", "s_axi_rdata[28]", "s_axi_rdata[29]", "s_axi_rdata[31]"]
reason = "only the ID register reaches the upper read half, and its value is 0 in these bits"
