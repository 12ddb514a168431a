include = "signoff/corr_tile.limits.toml"
design = "designs/corr_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/corr_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corr_tile_shift.sdc"]

# the top launches and captures every port at registers beside the pin group
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flop by its scan twin and stitches two chains after global placement"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode is part of the scan interface that both levels share; the partition's clock gates take their test enable from scan_en, and its reset comes from the top, whose synchronizer is bypassed in scan mode there"

[files]
synth = "build/corr_tile/results/ihp-sg13g2/corr_tile/base/1_2_yosys.v"
odb = "build/corr_tile/results/ihp-sg13g2/corr_tile/base/6_final.odb"
gds = "build/corr_tile/results/ihp-sg13g2/corr_tile/base/6_final.gds"
