# The decoder with the late ECO: the top's frozen database and netlist, with the changed check-node
# master in all four places. Everything but the check-node partition's views is the top's own
# configuration. The included file names the frozen partition's folder and allows no second value here,
# so the run names the ECO's: make ldpc_decoder_eco-signoff gives -D check_dir=build/check_partition_eco,
# -D top_dir=build/ldpc_decoder_eco (the frozen top's layout read back with the ECO partition's abstract
# and streamed with its layout, flow/ldpc_decoder/eco_top.tcl), the ECO copy's design description and
# -D check_report=build/signoff/check_partition_eco/report.json, the ECO partition's own run, which the
# levels check needs (without it the check looks for a run named check_partition).
# Without them the run reads the frozen design.
include = ["signoff/ldpc_decoder.toml"]

# The ECO keeps the partition's pins, pin order and outline, so the top needs no change: its netlist
# and placement stay those of the frozen top.
[frozen]
start = "build/ldpc_decoder/finish.odb"
keep = ["netlist", "placement", "pins", "pin_order", "outline"]
