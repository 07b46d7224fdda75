include = "signoff/haboob_ecr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/haboob_ecr.v"
odb = "build/final/haboob_ecr.odb"
gds = "build/final/haboob_ecr.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/sram_macro.sv"]

# Committed hand-off views, each equal to the one that make views builds
[[rebuilt]]
committed = "views/haboob_ecr.lef"
built = "build/views/haboob_ecr.lef"

[[rebuilt]]
committed = "views/haboob_ecr_func*.lib"
built = "build/views/haboob_ecr_func*.lib"

# The compact strip's outline, set in its plan before its first run: at most
# 80% of run 23's die area
[[goal]]
figure = "die_area_um2"
max = 3463800

[[mode]]
name = "func8"
sdc = ["constraints/func8.sdc"]

[[mode]]
name = "func7"
sdc = ["constraints/func7.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout flow"

# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["access_request_reg", "switch_request_reg"]
to = ["u_config_sync.u_request_sync.capture*"]
stages = 2
reason = "The register file's request levels enter the core through the two-register synchronizer u_request_sync."

[[crossing]]
scheme = "synchroniser"
from = ["access_idle_reg", "switch_idle_reg", "u_core_reset.stage[1]_reg", "on_osc_b_reg"]
to = ["u_apb_regs.u_core_sync.capture*"]
stages = 2
reason = "The core's idle levels, its released reset and the switch's B-side level enter the pclk domain through the two-register synchronizer u_core_sync."

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_switch.select_q_reg"]
to = ["u_clock_switch.u_select_sync_a.capture_reg", "u_clock_switch.u_select_sync_b.capture_reg"]
stages = 2
reason = "Each side of the clock switch reads the core's selection through a two-register synchronizer on its own oscillator."

[[crossing]]
scheme = "qualified"
from = ["access_write_reg", "access_status_reg", "u_apb_regs.write_adapt_reg", "u_apb_regs.write_step*"]
to = ["adapt_enable_reg", "step_shift*", "access_read_data*", "u_config_sync.short_symbol"]
reason = "The access fields are loaded at least one pclk cycle before access_request rises and only while it is low, and like the request they clear only with both resets, so an APB reset alone leaves them whole. The core reads them only in the cycle that serves its synchronized request, and the next load waits until the request has fallen, by which time the core has served it. SHORT_SYMBOL is cleared only in the serving cycle too."

[[crossing]]
scheme = "qualified"
from = ["switch_plan_reg"]
to = ["plan_requested_reg"]
reason = "The plan is loaded with switch_request and held while it is high, and the core takes it only when its synchronized request starts the switch."

[[crossing]]
scheme = "qualified"
from = ["access_read_data*", "access_error_reg"]
to = ["u_apb_regs.read_data*", "apb_pslverr_reg"]
reason = "The read word and the error are set in the core cycle that drops access_idle and held while it is low, and the register file takes them only after its synchronized copy has fallen. A core reset leaves the read word as it is, since the word has no reset and its clock gate stays closed in reset. It can raise the error near that pclk edge, so the error enters one register alone, apb_pslverr, which also forces apb_prdata to zero. The response is then the whole word or an error with data 0."

# Asynchronous inputs

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage*"]
modes = ["func8", "func7"]
reason = "The core reset asserts at once and is released on the core clock by the reset synchronizer u_core_reset."

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset.stage*"]
modes = ["func8", "func7"]
reason = "The APB reset asserts at once and is released on pclk by the reset synchronizer u_apb_reset."

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_presetn"]
to = ["u_clock_switch.select_q_reg"]
modes = ["func8", "func7"]
reason = "Both resets together return the clock selection to osc_a with an unsynchronized release, which is safe because select_q loads only on plan_load and the scheduler holds that low through its own synchronized reset."

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_presetn"]
to = ["u_clock_switch.u_select_sync_b.*", "u_clock_switch.select_seen_b_reg", "u_clock_switch.u_enable_a_sync.*", "u_clock_switch.enable_a_seen_b_reg", "u_clock_switch.enable_b_q_reg", "on_osc_b_reg"]
modes = ["func8", "func7"]
reason = "Both resets together clear the switch's B side with an unsynchronized release, which is safe because select_q is cleared with it, so the B enable and its copy take 0 at every edge after release until a new selection has passed the B side's synchronizer."

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_presetn"]
to = ["switch_request_reg", "switch_plan_reg", "access_request_reg", "access_write_reg", "access_status_reg", "u_apb_regs.write_adapt_reg", "u_apb_regs.write_step*"]
modes = ["func8", "func7"]
reason = "Both resets together clear a pending bandwidth change and a pending register access with an unsynchronized release, which is safe because these registers change only on a BANDWIDTH write or an access to CANCELLER or STATUS, and the APB master, held in the same reset, presents none at that edge."

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_presetn"]
to = ["u_apb_regs.u_fields_gate.u_cell.SCE"]
modes = ["func8", "func7"]
reason = "Both resets together hold the access fields' clock gate open, with an unsynchronized release, which is safe because the fields are reset by the same signal while it is low, and at its release no request is up, so a clock edge the release cuts short can only load fields that the next access loads again one cycle before its request rises."

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_presetn"]
modes = ["shift"]
reason = "In scan shift both reset synchronizers pass their ports straight to the registers, and the tester holds both resets inactive while it shifts."

# Structure

[[allow]]
what = "constant_output"
names = ["apb_prdata[6]", "apb_prdata[7]", "apb_prdata[13]", "apb_prdata[15]"]
reason = "These read-data bits are zero in every register, ID included, so they never change."

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "The register file follows each transfer from apb_psel and its own state, so that a transfer whose setup phase fell at the end of an APB reset can start in its access phase."

[[allow]]
what = "unread_input"
names = ["apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "Only bit 0 (PLAN, ADAPT) and bits 12 to 8 (STEP) of the write data are defined, and every other bit is ignored."

[power]
workload = "test=workload"
mode = "func8"
# Feed points on the TopMetal1 supply straps where the chip's TopMetal2 straps
# cross them: each net's straps every 201.6 um up the block, VDD from y 61.74
# and VSS from y 162.54. The lists are generated from the power grid stage's
# database by scripts/feed_points.py, which gives run 23's lists unchanged.
sources.VDD = [
    ["TopMetal1", 47.4, 61.74], ["TopMetal1", 97.8, 61.74], ["TopMetal1", 148.2, 61.74], ["TopMetal1", 198.6, 61.74], ["TopMetal1", 249.0, 61.74], ["TopMetal1", 299.4, 61.74], ["TopMetal1", 349.8, 61.74], ["TopMetal1", 400.2, 61.74], ["TopMetal1", 450.6, 61.74], ["TopMetal1", 501.0, 61.74], ["TopMetal1", 551.4, 61.74], ["TopMetal1", 601.8, 61.74], ["TopMetal1", 652.2, 61.74], ["TopMetal1", 702.6, 61.74], ["TopMetal1", 753.0, 61.74], ["TopMetal1", 803.4, 61.74], ["TopMetal1", 853.8, 61.74], ["TopMetal1", 904.2, 61.74], ["TopMetal1", 954.6, 61.74], ["TopMetal1", 1005.0, 61.74], ["TopMetal1", 1055.4, 61.74], ["TopMetal1", 1105.8, 61.74], ["TopMetal1", 1156.2, 61.74], ["TopMetal1", 1206.6, 61.74], ["TopMetal1", 1257.0, 61.74], ["TopMetal1", 1307.4, 61.74], ["TopMetal1", 1357.8, 61.74], ["TopMetal1", 1408.2, 61.74], ["TopMetal1", 1458.6, 61.74], ["TopMetal1", 1509.0, 61.74], ["TopMetal1", 1559.4, 61.74], ["TopMetal1", 1609.8, 61.74], ["TopMetal1", 1660.2, 61.74], ["TopMetal1", 1710.6, 61.74], ["TopMetal1", 1761.0, 61.74], ["TopMetal1", 1811.4, 61.74], ["TopMetal1", 1861.8, 61.74], ["TopMetal1", 1912.2, 61.74], ["TopMetal1", 1962.6, 61.74], ["TopMetal1", 2013.0, 61.74], ["TopMetal1", 2063.4, 61.74], ["TopMetal1", 2113.8, 61.74], ["TopMetal1", 2164.2, 61.74], ["TopMetal1", 2214.6, 61.74], ["TopMetal1", 2265.0, 61.74], ["TopMetal1", 2315.4, 61.74], ["TopMetal1", 2330.4, 61.74], ["TopMetal1", 2365.8, 61.74], ["TopMetal1", 2416.2, 61.74], ["TopMetal1", 2466.6, 61.74], ["TopMetal1", 2517.0, 61.74], ["TopMetal1", 2567.4, 61.74], ["TopMetal1", 2617.8, 61.74], ["TopMetal1", 2668.2, 61.74], ["TopMetal1", 2718.6, 61.74], ["TopMetal1", 2769.0, 61.74], ["TopMetal1", 2819.4, 61.74], ["TopMetal1", 2869.8, 61.74], ["TopMetal1", 2920.2, 61.74], ["TopMetal1", 2970.6, 61.74], ["TopMetal1", 3021.0, 61.74], ["TopMetal1", 3071.4, 61.74], ["TopMetal1", 3121.8, 61.74], ["TopMetal1", 3172.2, 61.74], ["TopMetal1", 3222.6, 61.74], ["TopMetal1", 3273.0, 61.74],
    ["TopMetal1", 47.4, 263.34], ["TopMetal1", 97.8, 263.34], ["TopMetal1", 148.2, 263.34], ["TopMetal1", 198.6, 263.34], ["TopMetal1", 249.0, 263.34], ["TopMetal1", 299.4, 263.34], ["TopMetal1", 349.8, 263.34], ["TopMetal1", 400.2, 263.34], ["TopMetal1", 450.6, 263.34], ["TopMetal1", 501.0, 263.34], ["TopMetal1", 551.4, 263.34], ["TopMetal1", 601.8, 263.34], ["TopMetal1", 652.2, 263.34], ["TopMetal1", 702.6, 263.34], ["TopMetal1", 753.0, 263.34], ["TopMetal1", 803.4, 263.34], ["TopMetal1", 853.8, 263.34], ["TopMetal1", 904.2, 263.34], ["TopMetal1", 954.6, 263.34], ["TopMetal1", 1005.0, 263.34], ["TopMetal1", 1055.4, 263.34], ["TopMetal1", 1105.8, 263.34], ["TopMetal1", 1156.2, 263.34], ["TopMetal1", 1206.6, 263.34], ["TopMetal1", 1257.0, 263.34], ["TopMetal1", 1307.4, 263.34], ["TopMetal1", 1357.8, 263.34], ["TopMetal1", 1408.2, 263.34], ["TopMetal1", 1458.6, 263.34], ["TopMetal1", 1509.0, 263.34], ["TopMetal1", 1559.4, 263.34], ["TopMetal1", 1609.8, 263.34], ["TopMetal1", 1660.2, 263.34], ["TopMetal1", 1710.6, 263.34], ["TopMetal1", 1761.0, 263.34], ["TopMetal1", 1811.4, 263.34], ["TopMetal1", 1861.8, 263.34], ["TopMetal1", 1912.2, 263.34], ["TopMetal1", 1962.6, 263.34], ["TopMetal1", 2013.0, 263.34], ["TopMetal1", 2063.4, 263.34], ["TopMetal1", 2113.8, 263.34], ["TopMetal1", 2164.2, 263.34], ["TopMetal1", 2214.6, 263.34], ["TopMetal1", 2265.0, 263.34], ["TopMetal1", 2315.4, 263.34], ["TopMetal1", 2330.4, 263.34], ["TopMetal1", 2365.8, 263.34], ["TopMetal1", 2416.2, 263.34], ["TopMetal1", 2466.6, 263.34], ["TopMetal1", 2517.0, 263.34], ["TopMetal1", 2567.4, 263.34], ["TopMetal1", 2617.8, 263.34], ["TopMetal1", 2668.2, 263.34], ["TopMetal1", 2718.6, 263.34], ["TopMetal1", 2769.0, 263.34], ["TopMetal1", 2819.4, 263.34], ["TopMetal1", 2869.8, 263.34], ["TopMetal1", 2920.2, 263.34], ["TopMetal1", 2970.6, 263.34], ["TopMetal1", 3021.0, 263.34], ["TopMetal1", 3071.4, 263.34], ["TopMetal1", 3121.8, 263.34], ["TopMetal1", 3172.2, 263.34], ["TopMetal1", 3222.6, 263.34], ["TopMetal1", 3273.0, 263.34],
    ["TopMetal1", 47.4, 464.94], ["TopMetal1", 97.8, 464.94], ["TopMetal1", 148.2, 464.94], ["TopMetal1", 198.6, 464.94], ["TopMetal1", 249.0, 464.94], ["TopMetal1", 299.4, 464.94], ["TopMetal1", 349.8, 464.94], ["TopMetal1", 400.2, 464.94], ["TopMetal1", 450.6, 464.94], ["TopMetal1", 501.0, 464.94], ["TopMetal1", 551.4, 464.94], ["TopMetal1", 601.8, 464.94], ["TopMetal1", 652.2, 464.94], ["TopMetal1", 702.6, 464.94], ["TopMetal1", 753.0, 464.94], ["TopMetal1", 803.4, 464.94], ["TopMetal1", 853.8, 464.94], ["TopMetal1", 904.2, 464.94], ["TopMetal1", 954.6, 464.94], ["TopMetal1", 1005.0, 464.94], ["TopMetal1", 1055.4, 464.94], ["TopMetal1", 1105.8, 464.94], ["TopMetal1", 1156.2, 464.94], ["TopMetal1", 1206.6, 464.94], ["TopMetal1", 1257.0, 464.94], ["TopMetal1", 1307.4, 464.94], ["TopMetal1", 1357.8, 464.94], ["TopMetal1", 1408.2, 464.94], ["TopMetal1", 1458.6, 464.94], ["TopMetal1", 1509.0, 464.94], ["TopMetal1", 1559.4, 464.94], ["TopMetal1", 1609.8, 464.94], ["TopMetal1", 1660.2, 464.94], ["TopMetal1", 1710.6, 464.94], ["TopMetal1", 1761.0, 464.94], ["TopMetal1", 1811.4, 464.94], ["TopMetal1", 1861.8, 464.94], ["TopMetal1", 1912.2, 464.94], ["TopMetal1", 1962.6, 464.94], ["TopMetal1", 2013.0, 464.94], ["TopMetal1", 2063.4, 464.94], ["TopMetal1", 2113.8, 464.94], ["TopMetal1", 2164.2, 464.94], ["TopMetal1", 2214.6, 464.94], ["TopMetal1", 2265.0, 464.94], ["TopMetal1", 2315.4, 464.94], ["TopMetal1", 2365.8, 464.94], ["TopMetal1", 2416.2, 464.94], ["TopMetal1", 2466.6, 464.94], ["TopMetal1", 2517.0, 464.94], ["TopMetal1", 2567.4, 464.94], ["TopMetal1", 2617.8, 464.94], ["TopMetal1", 2668.2, 464.94], ["TopMetal1", 2718.6, 464.94], ["TopMetal1", 2769.0, 464.94], ["TopMetal1", 2819.4, 464.94], ["TopMetal1", 2869.8, 464.94], ["TopMetal1", 2920.2, 464.94], ["TopMetal1", 2970.6, 464.94], ["TopMetal1", 3021.0, 464.94], ["TopMetal1", 3071.4, 464.94], ["TopMetal1", 3121.8, 464.94], ["TopMetal1", 3172.2, 464.94], ["TopMetal1", 3222.6, 464.94], ["TopMetal1", 3273.0, 464.94],
    ["TopMetal1", 47.4, 666.54], ["TopMetal1", 97.8, 666.54], ["TopMetal1", 148.2, 666.54], ["TopMetal1", 198.6, 666.54], ["TopMetal1", 249.0, 666.54], ["TopMetal1", 299.4, 666.54], ["TopMetal1", 349.8, 666.54], ["TopMetal1", 400.2, 666.54], ["TopMetal1", 450.6, 666.54], ["TopMetal1", 501.0, 666.54], ["TopMetal1", 551.4, 666.54], ["TopMetal1", 601.8, 666.54], ["TopMetal1", 652.2, 666.54], ["TopMetal1", 702.6, 666.54], ["TopMetal1", 753.0, 666.54], ["TopMetal1", 803.4, 666.54], ["TopMetal1", 853.8, 666.54], ["TopMetal1", 904.2, 666.54], ["TopMetal1", 954.6, 666.54], ["TopMetal1", 1005.0, 666.54], ["TopMetal1", 1055.4, 666.54], ["TopMetal1", 1105.8, 666.54], ["TopMetal1", 1156.2, 666.54], ["TopMetal1", 1206.6, 666.54], ["TopMetal1", 1257.0, 666.54], ["TopMetal1", 1307.4, 666.54], ["TopMetal1", 1357.8, 666.54], ["TopMetal1", 1408.2, 666.54], ["TopMetal1", 1458.6, 666.54], ["TopMetal1", 1509.0, 666.54], ["TopMetal1", 1559.4, 666.54], ["TopMetal1", 1609.8, 666.54], ["TopMetal1", 1660.2, 666.54], ["TopMetal1", 1710.6, 666.54], ["TopMetal1", 1761.0, 666.54], ["TopMetal1", 1811.4, 666.54], ["TopMetal1", 1861.8, 666.54], ["TopMetal1", 1912.2, 666.54], ["TopMetal1", 1962.6, 666.54], ["TopMetal1", 2013.0, 666.54], ["TopMetal1", 2063.4, 666.54], ["TopMetal1", 2113.8, 666.54], ["TopMetal1", 2164.2, 666.54], ["TopMetal1", 2214.6, 666.54], ["TopMetal1", 2265.0, 666.54], ["TopMetal1", 2315.4, 666.54], ["TopMetal1", 2330.4, 666.54], ["TopMetal1", 2365.8, 666.54], ["TopMetal1", 2416.2, 666.54], ["TopMetal1", 2466.6, 666.54], ["TopMetal1", 2517.0, 666.54], ["TopMetal1", 2567.4, 666.54], ["TopMetal1", 2617.8, 666.54], ["TopMetal1", 2668.2, 666.54], ["TopMetal1", 2718.6, 666.54], ["TopMetal1", 2769.0, 666.54], ["TopMetal1", 2819.4, 666.54], ["TopMetal1", 2869.8, 666.54], ["TopMetal1", 2920.2, 666.54], ["TopMetal1", 2970.6, 666.54], ["TopMetal1", 3021.0, 666.54], ["TopMetal1", 3071.4, 666.54], ["TopMetal1", 3121.8, 666.54], ["TopMetal1", 3172.2, 666.54], ["TopMetal1", 3222.6, 666.54], ["TopMetal1", 3273.0, 666.54],
    ["TopMetal1", 47.4, 868.14], ["TopMetal1", 97.8, 868.14], ["TopMetal1", 148.2, 868.14], ["TopMetal1", 198.6, 868.14], ["TopMetal1", 249.0, 868.14], ["TopMetal1", 299.4, 868.14], ["TopMetal1", 349.8, 868.14], ["TopMetal1", 400.2, 868.14], ["TopMetal1", 450.6, 868.14], ["TopMetal1", 501.0, 868.14], ["TopMetal1", 551.4, 868.14], ["TopMetal1", 601.8, 868.14], ["TopMetal1", 652.2, 868.14], ["TopMetal1", 702.6, 868.14], ["TopMetal1", 753.0, 868.14], ["TopMetal1", 803.4, 868.14], ["TopMetal1", 853.8, 868.14], ["TopMetal1", 904.2, 868.14], ["TopMetal1", 954.6, 868.14], ["TopMetal1", 1005.0, 868.14], ["TopMetal1", 1055.4, 868.14], ["TopMetal1", 1105.8, 868.14], ["TopMetal1", 1156.2, 868.14], ["TopMetal1", 1206.6, 868.14], ["TopMetal1", 1257.0, 868.14], ["TopMetal1", 1307.4, 868.14], ["TopMetal1", 1357.8, 868.14], ["TopMetal1", 1408.2, 868.14], ["TopMetal1", 1458.6, 868.14], ["TopMetal1", 1509.0, 868.14], ["TopMetal1", 1559.4, 868.14], ["TopMetal1", 1609.8, 868.14], ["TopMetal1", 1660.2, 868.14], ["TopMetal1", 1710.6, 868.14], ["TopMetal1", 1761.0, 868.14], ["TopMetal1", 1811.4, 868.14], ["TopMetal1", 1861.8, 868.14], ["TopMetal1", 1912.2, 868.14], ["TopMetal1", 1962.6, 868.14], ["TopMetal1", 2013.0, 868.14], ["TopMetal1", 2063.4, 868.14], ["TopMetal1", 2113.8, 868.14], ["TopMetal1", 2164.2, 868.14], ["TopMetal1", 2214.6, 868.14], ["TopMetal1", 2265.0, 868.14], ["TopMetal1", 2315.4, 868.14], ["TopMetal1", 2330.4, 868.14], ["TopMetal1", 2365.8, 868.14], ["TopMetal1", 2416.2, 868.14], ["TopMetal1", 2466.6, 868.14], ["TopMetal1", 2517.0, 868.14], ["TopMetal1", 2567.4, 868.14], ["TopMetal1", 2617.8, 868.14], ["TopMetal1", 2668.2, 868.14], ["TopMetal1", 2718.6, 868.14], ["TopMetal1", 2769.0, 868.14], ["TopMetal1", 2819.4, 868.14], ["TopMetal1", 2869.8, 868.14], ["TopMetal1", 2920.2, 868.14], ["TopMetal1", 2970.6, 868.14], ["TopMetal1", 3021.0, 868.14], ["TopMetal1", 3071.4, 868.14], ["TopMetal1", 3121.8, 868.14], ["TopMetal1", 3172.2, 868.14], ["TopMetal1", 3222.6, 868.14], ["TopMetal1", 3273.0, 868.14],
]
sources.VSS = [
    ["TopMetal1", 22.2, 162.54], ["TopMetal1", 72.6, 162.54], ["TopMetal1", 123.0, 162.54], ["TopMetal1", 173.4, 162.54], ["TopMetal1", 223.8, 162.54], ["TopMetal1", 274.2, 162.54], ["TopMetal1", 324.6, 162.54], ["TopMetal1", 375.0, 162.54], ["TopMetal1", 425.4, 162.54], ["TopMetal1", 475.8, 162.54], ["TopMetal1", 526.2, 162.54], ["TopMetal1", 576.6, 162.54], ["TopMetal1", 627.0, 162.54], ["TopMetal1", 677.4, 162.54], ["TopMetal1", 727.8, 162.54], ["TopMetal1", 778.2, 162.54], ["TopMetal1", 828.6, 162.54], ["TopMetal1", 879.0, 162.54], ["TopMetal1", 929.4, 162.54], ["TopMetal1", 979.8, 162.54], ["TopMetal1", 1030.2, 162.54], ["TopMetal1", 1080.6, 162.54], ["TopMetal1", 1131.0, 162.54], ["TopMetal1", 1181.4, 162.54], ["TopMetal1", 1231.8, 162.54], ["TopMetal1", 1282.2, 162.54], ["TopMetal1", 1332.6, 162.54], ["TopMetal1", 1383.0, 162.54], ["TopMetal1", 1433.4, 162.54], ["TopMetal1", 1483.8, 162.54], ["TopMetal1", 1534.2, 162.54], ["TopMetal1", 1584.6, 162.54], ["TopMetal1", 1635.0, 162.54], ["TopMetal1", 1685.4, 162.54], ["TopMetal1", 1735.8, 162.54], ["TopMetal1", 1786.2, 162.54], ["TopMetal1", 1836.6, 162.54], ["TopMetal1", 1887.0, 162.54], ["TopMetal1", 1937.4, 162.54], ["TopMetal1", 1987.8, 162.54], ["TopMetal1", 2038.2, 162.54], ["TopMetal1", 2088.6, 162.54], ["TopMetal1", 2139.0, 162.54], ["TopMetal1", 2189.4, 162.54], ["TopMetal1", 2239.8, 162.54], ["TopMetal1", 2290.2, 162.54], ["TopMetal1", 2340.6, 162.54], ["TopMetal1", 2391.0, 162.54], ["TopMetal1", 2441.4, 162.54], ["TopMetal1", 2491.8, 162.54], ["TopMetal1", 2542.2, 162.54], ["TopMetal1", 2592.6, 162.54], ["TopMetal1", 2643.0, 162.54], ["TopMetal1", 2693.4, 162.54], ["TopMetal1", 2743.8, 162.54], ["TopMetal1", 2794.2, 162.54], ["TopMetal1", 2844.6, 162.54], ["TopMetal1", 2895.0, 162.54], ["TopMetal1", 2945.4, 162.54], ["TopMetal1", 2995.8, 162.54], ["TopMetal1", 3046.2, 162.54], ["TopMetal1", 3096.6, 162.54], ["TopMetal1", 3147.0, 162.54], ["TopMetal1", 3197.4, 162.54], ["TopMetal1", 3247.8, 162.54],
    ["TopMetal1", 22.2, 364.14], ["TopMetal1", 72.6, 364.14], ["TopMetal1", 123.0, 364.14], ["TopMetal1", 173.4, 364.14], ["TopMetal1", 223.8, 364.14], ["TopMetal1", 274.2, 364.14], ["TopMetal1", 324.6, 364.14], ["TopMetal1", 375.0, 364.14], ["TopMetal1", 425.4, 364.14], ["TopMetal1", 475.8, 364.14], ["TopMetal1", 526.2, 364.14], ["TopMetal1", 576.6, 364.14], ["TopMetal1", 627.0, 364.14], ["TopMetal1", 677.4, 364.14], ["TopMetal1", 727.8, 364.14], ["TopMetal1", 778.2, 364.14], ["TopMetal1", 828.6, 364.14], ["TopMetal1", 879.0, 364.14], ["TopMetal1", 929.4, 364.14], ["TopMetal1", 979.8, 364.14], ["TopMetal1", 1030.2, 364.14], ["TopMetal1", 1080.6, 364.14], ["TopMetal1", 1131.0, 364.14], ["TopMetal1", 1181.4, 364.14], ["TopMetal1", 1231.8, 364.14], ["TopMetal1", 1282.2, 364.14], ["TopMetal1", 1332.6, 364.14], ["TopMetal1", 1383.0, 364.14], ["TopMetal1", 1433.4, 364.14], ["TopMetal1", 1483.8, 364.14], ["TopMetal1", 1534.2, 364.14], ["TopMetal1", 1584.6, 364.14], ["TopMetal1", 1635.0, 364.14], ["TopMetal1", 1685.4, 364.14], ["TopMetal1", 1735.8, 364.14], ["TopMetal1", 1786.2, 364.14], ["TopMetal1", 1836.6, 364.14], ["TopMetal1", 1887.0, 364.14], ["TopMetal1", 1937.4, 364.14], ["TopMetal1", 1987.8, 364.14], ["TopMetal1", 2038.2, 364.14], ["TopMetal1", 2088.6, 364.14], ["TopMetal1", 2139.0, 364.14], ["TopMetal1", 2189.4, 364.14], ["TopMetal1", 2239.8, 364.14], ["TopMetal1", 2290.2, 364.14], ["TopMetal1", 2340.6, 364.14], ["TopMetal1", 2391.0, 364.14], ["TopMetal1", 2441.4, 364.14], ["TopMetal1", 2491.8, 364.14], ["TopMetal1", 2542.2, 364.14], ["TopMetal1", 2592.6, 364.14], ["TopMetal1", 2643.0, 364.14], ["TopMetal1", 2693.4, 364.14], ["TopMetal1", 2743.8, 364.14], ["TopMetal1", 2794.2, 364.14], ["TopMetal1", 2844.6, 364.14], ["TopMetal1", 2895.0, 364.14], ["TopMetal1", 2945.4, 364.14], ["TopMetal1", 2995.8, 364.14], ["TopMetal1", 3046.2, 364.14], ["TopMetal1", 3096.6, 364.14], ["TopMetal1", 3147.0, 364.14], ["TopMetal1", 3197.4, 364.14], ["TopMetal1", 3247.8, 364.14],
    ["TopMetal1", 22.2, 565.74], ["TopMetal1", 72.6, 565.74], ["TopMetal1", 123.0, 565.74], ["TopMetal1", 173.4, 565.74], ["TopMetal1", 223.8, 565.74], ["TopMetal1", 274.2, 565.74], ["TopMetal1", 324.6, 565.74], ["TopMetal1", 375.0, 565.74], ["TopMetal1", 425.4, 565.74], ["TopMetal1", 475.8, 565.74], ["TopMetal1", 526.2, 565.74], ["TopMetal1", 576.6, 565.74], ["TopMetal1", 627.0, 565.74], ["TopMetal1", 677.4, 565.74], ["TopMetal1", 727.8, 565.74], ["TopMetal1", 778.2, 565.74], ["TopMetal1", 828.6, 565.74], ["TopMetal1", 879.0, 565.74], ["TopMetal1", 929.4, 565.74], ["TopMetal1", 979.8, 565.74], ["TopMetal1", 1030.2, 565.74], ["TopMetal1", 1080.6, 565.74], ["TopMetal1", 1131.0, 565.74], ["TopMetal1", 1181.4, 565.74], ["TopMetal1", 1231.8, 565.74], ["TopMetal1", 1282.2, 565.74], ["TopMetal1", 1332.6, 565.74], ["TopMetal1", 1383.0, 565.74], ["TopMetal1", 1433.4, 565.74], ["TopMetal1", 1483.8, 565.74], ["TopMetal1", 1534.2, 565.74], ["TopMetal1", 1584.6, 565.74], ["TopMetal1", 1635.0, 565.74], ["TopMetal1", 1685.4, 565.74], ["TopMetal1", 1735.8, 565.74], ["TopMetal1", 1786.2, 565.74], ["TopMetal1", 1836.6, 565.74], ["TopMetal1", 1887.0, 565.74], ["TopMetal1", 1937.4, 565.74], ["TopMetal1", 1987.8, 565.74], ["TopMetal1", 2038.2, 565.74], ["TopMetal1", 2088.6, 565.74], ["TopMetal1", 2139.0, 565.74], ["TopMetal1", 2189.4, 565.74], ["TopMetal1", 2239.8, 565.74], ["TopMetal1", 2290.2, 565.74], ["TopMetal1", 2340.6, 565.74], ["TopMetal1", 2391.0, 565.74], ["TopMetal1", 2441.4, 565.74], ["TopMetal1", 2491.8, 565.74], ["TopMetal1", 2542.2, 565.74], ["TopMetal1", 2592.6, 565.74], ["TopMetal1", 2643.0, 565.74], ["TopMetal1", 2693.4, 565.74], ["TopMetal1", 2743.8, 565.74], ["TopMetal1", 2794.2, 565.74], ["TopMetal1", 2844.6, 565.74], ["TopMetal1", 2895.0, 565.74], ["TopMetal1", 2945.4, 565.74], ["TopMetal1", 2995.8, 565.74], ["TopMetal1", 3046.2, 565.74], ["TopMetal1", 3096.6, 565.74], ["TopMetal1", 3147.0, 565.74], ["TopMetal1", 3197.4, 565.74], ["TopMetal1", 3247.8, 565.74],
    ["TopMetal1", 22.2, 767.34], ["TopMetal1", 72.6, 767.34], ["TopMetal1", 123.0, 767.34], ["TopMetal1", 173.4, 767.34], ["TopMetal1", 223.8, 767.34], ["TopMetal1", 274.2, 767.34], ["TopMetal1", 324.6, 767.34], ["TopMetal1", 375.0, 767.34], ["TopMetal1", 425.4, 767.34], ["TopMetal1", 475.8, 767.34], ["TopMetal1", 526.2, 767.34], ["TopMetal1", 576.6, 767.34], ["TopMetal1", 627.0, 767.34], ["TopMetal1", 677.4, 767.34], ["TopMetal1", 727.8, 767.34], ["TopMetal1", 778.2, 767.34], ["TopMetal1", 828.6, 767.34], ["TopMetal1", 879.0, 767.34], ["TopMetal1", 929.4, 767.34], ["TopMetal1", 979.8, 767.34], ["TopMetal1", 1030.2, 767.34], ["TopMetal1", 1080.6, 767.34], ["TopMetal1", 1131.0, 767.34], ["TopMetal1", 1181.4, 767.34], ["TopMetal1", 1231.8, 767.34], ["TopMetal1", 1282.2, 767.34], ["TopMetal1", 1332.6, 767.34], ["TopMetal1", 1383.0, 767.34], ["TopMetal1", 1433.4, 767.34], ["TopMetal1", 1483.8, 767.34], ["TopMetal1", 1534.2, 767.34], ["TopMetal1", 1584.6, 767.34], ["TopMetal1", 1635.0, 767.34], ["TopMetal1", 1685.4, 767.34], ["TopMetal1", 1735.8, 767.34], ["TopMetal1", 1786.2, 767.34], ["TopMetal1", 1836.6, 767.34], ["TopMetal1", 1887.0, 767.34], ["TopMetal1", 1937.4, 767.34], ["TopMetal1", 1987.8, 767.34], ["TopMetal1", 2038.2, 767.34], ["TopMetal1", 2088.6, 767.34], ["TopMetal1", 2139.0, 767.34], ["TopMetal1", 2189.4, 767.34], ["TopMetal1", 2239.8, 767.34], ["TopMetal1", 2290.2, 767.34], ["TopMetal1", 2340.6, 767.34], ["TopMetal1", 2391.0, 767.34], ["TopMetal1", 2441.4, 767.34], ["TopMetal1", 2491.8, 767.34], ["TopMetal1", 2542.2, 767.34], ["TopMetal1", 2592.6, 767.34], ["TopMetal1", 2643.0, 767.34], ["TopMetal1", 2693.4, 767.34], ["TopMetal1", 2743.8, 767.34], ["TopMetal1", 2794.2, 767.34], ["TopMetal1", 2844.6, 767.34], ["TopMetal1", 2895.0, 767.34], ["TopMetal1", 2945.4, 767.34], ["TopMetal1", 2995.8, 767.34], ["TopMetal1", 3046.2, 767.34], ["TopMetal1", 3096.6, 767.34], ["TopMetal1", 3147.0, 767.34], ["TopMetal1", 3197.4, 767.34], ["TopMetal1", 3247.8, 767.34],
    ["TopMetal1", 22.2, 968.94], ["TopMetal1", 72.6, 968.94], ["TopMetal1", 123.0, 968.94], ["TopMetal1", 173.4, 968.94], ["TopMetal1", 223.8, 968.94], ["TopMetal1", 274.2, 968.94], ["TopMetal1", 324.6, 968.94], ["TopMetal1", 375.0, 968.94], ["TopMetal1", 425.4, 968.94], ["TopMetal1", 475.8, 968.94], ["TopMetal1", 526.2, 968.94], ["TopMetal1", 576.6, 968.94], ["TopMetal1", 627.0, 968.94], ["TopMetal1", 677.4, 968.94], ["TopMetal1", 727.8, 968.94], ["TopMetal1", 778.2, 968.94], ["TopMetal1", 828.6, 968.94], ["TopMetal1", 879.0, 968.94], ["TopMetal1", 929.4, 968.94], ["TopMetal1", 979.8, 968.94], ["TopMetal1", 1030.2, 968.94], ["TopMetal1", 1080.6, 968.94], ["TopMetal1", 1131.0, 968.94], ["TopMetal1", 1181.4, 968.94], ["TopMetal1", 1231.8, 968.94], ["TopMetal1", 1282.2, 968.94], ["TopMetal1", 1332.6, 968.94], ["TopMetal1", 1383.0, 968.94], ["TopMetal1", 1433.4, 968.94], ["TopMetal1", 1483.8, 968.94], ["TopMetal1", 1534.2, 968.94], ["TopMetal1", 1584.6, 968.94], ["TopMetal1", 1635.0, 968.94], ["TopMetal1", 1685.4, 968.94], ["TopMetal1", 1735.8, 968.94], ["TopMetal1", 1786.2, 968.94], ["TopMetal1", 1836.6, 968.94], ["TopMetal1", 1887.0, 968.94], ["TopMetal1", 1937.4, 968.94], ["TopMetal1", 1987.8, 968.94], ["TopMetal1", 2038.2, 968.94], ["TopMetal1", 2088.6, 968.94], ["TopMetal1", 2139.0, 968.94], ["TopMetal1", 2189.4, 968.94], ["TopMetal1", 2239.8, 968.94], ["TopMetal1", 2290.2, 968.94], ["TopMetal1", 2340.6, 968.94], ["TopMetal1", 2391.0, 968.94], ["TopMetal1", 2441.4, 968.94], ["TopMetal1", 2491.8, 968.94], ["TopMetal1", 2542.2, 968.94], ["TopMetal1", 2592.6, 968.94], ["TopMetal1", 2643.0, 968.94], ["TopMetal1", 2693.4, 968.94], ["TopMetal1", 2743.8, 968.94], ["TopMetal1", 2794.2, 968.94], ["TopMetal1", 2844.6, 968.94], ["TopMetal1", 2895.0, 968.94], ["TopMetal1", 2945.4, 968.94], ["TopMetal1", 2995.8, 968.94], ["TopMetal1", 3046.2, 968.94], ["TopMetal1", 3096.6, 968.94], ["TopMetal1", 3147.0, 968.94], ["TopMetal1", 3197.4, 968.94], ["TopMetal1", 3247.8, 968.94],
]

# Scan ports in the functional modes, where scan_en is held at 0 and only
# scan_out still follows the last register of its chain. 10% of the period
# from the core clock's mean arrival leaves room for the delay cells that
# shift needs behind scan_in.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func8", "func7"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

# Port drivers and loads of the neighbours
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another, open while the launching clock is low"
