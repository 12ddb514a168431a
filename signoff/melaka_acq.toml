include = "signoff/melaka_acq.limits.toml"
design = "designs/melaka_acq.json"

[[mode]]
name = "func"
sdc = ["constraints/melaka_acq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/melaka_acq_shift.sdc"]

# the irq budget is the apb one, since both are registered on pclk for the same bus master
[[timing.port]]
name = "irq"
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 15

# functional ports keep their functional budgets while the chains shift
[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.85]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 15

# chain 8 runs on pclk, chains 0 to 7 on clk
[[timing.port]]
name = "scan_*[8]"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 15

# clocks and asynchronous resets: drive and load only
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "fe_adc"
lef = "views/fe_adc.lef"
lib = { slow_1p08V_125C = "views/fe_adc_slow.lib", typ_1p20V_25C = "views/fe_adc_typ.lib", fast_1p32V_m40C = "views/fe_adc_fast.lib" }
model = ["tb/models/fe_adc_model.v"]

[[macro]]
name = "corr_tile"
lef = "build/corr_tile/results/ihp-sg13g2/corr_tile/base/corr_tile.lef"
gds = "build/corr_tile/results/ihp-sg13g2/corr_tile/base/6_final.gds"
lib = { slow = "build/corr_tile/results/ihp-sg13g2/corr_tile/base/corr_tile_slow.lib", typical = "build/corr_tile/results/ihp-sg13g2/corr_tile/base/corr_tile_typ.lib", fast = "build/corr_tile/results/ihp-sg13g2/corr_tile/base/corr_tile_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_apb_regs.ack", "u_apb_regs.core_up", "u_reg_file.irq_pending"]
reason = "four-phase request and acknowledge between pclk and clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_index", "u_apb_regs.hold_write", "u_apb_regs.hold_wdata", "u_apb_regs.read_hold"]
reason = "address, data and read data are held stable while the request or acknowledge that qualifies them is high"

[[allow]]
what = "latch"
names = ["u_scan_latch0.u_latch", "u_scan_latch1.u_latch", "u_scan_latch2.u_latch", "u_scan_latch3.u_latch", "u_scan_latch4.u_latch", "u_scan_latch5.u_latch", "u_scan_latch6.u_latch", "u_scan_latch7.u_latch"]
reason = "lockup latches where chains 0 to 7 leave a partition; each is open while clk is low, so the partition's last flop and the top's first flop never shift on the same edge"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[29]"]
reason = "registers are 32 bits wide on word addresses, so the two byte-offset bits are not decoded, and no register of the map uses bit 29"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flop by its scan twin and stitches the chains after global placement"

[files]
synth = "build/melaka_acq/results/ihp-sg13g2/melaka_acq/base/1_2_yosys.v"
odb = "build/melaka_acq/results/ihp-sg13g2/melaka_acq/eco/6_final.odb"
gds = "build/melaka_acq/results/ihp-sg13g2/melaka_acq/eco/6_final.gds"
