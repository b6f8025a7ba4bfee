include = "signoff/doradito_cps.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/doradito_cps/synth.v"
odb = "build/doradito_cps/final.odb"
gds = "build/doradito_cps/final.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

# drop and power at the slow corner, whose 0.63 V supply sets the 3% budget
[power]
corner = "SS"

[[mode]]
name = "func"
sdc = ["constraints/doradito_cps_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/doradito_cps_shift.sdc"]

# scan flops and chains come in at placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after placement, so the RTL holds only the ports"

# both resets pass a two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous assertion at the port, synchronous release through cps_reset_sync"

# scan ports in both modes
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# functional ports keep their budgets while the tester shifts
[[timing.port]]
name = "bs*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "hbm_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# the HBM fabric sits across a channel
[[timing.port]]
name = "hbm_*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# abutting neighbours and the tester
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

# weights beyond the command set
[[coverage.exclude]]
module = "cps_lane"
text = ["weight_a[3] ?", "weight_a[4] ? ~", "weight_b[2] ?", "weight_b[3] ?", "weight_b[4] ? ~"]
reason = "the command unit issues weight_a 1 or 4 and weight_b 1 only, so these weight bits are never set from the ports; the lane keeps the full 5-bit weights of the op format"

# the fourth state code
[[coverage.exclude]]
module = "cps_axi_slave"
text = ["default: begin"]
reason = "the channel state has three codes and resets to idle, so no input reaches the fourth code"

# constant response fields
[[allow]]
what = "constant_output"
names = ["cmd_rsp_data[9]", "cmd_rsp_data[10]", "cmd_rsp_data[11]", "cmd_rsp_data[12]", "cmd_rsp_data[13]",
  "cmd_rsp_data[14]", "cmd_rsp_data[15]", "s_axi_bresp", "s_axi_rresp"]
reason = "bits 15:9 of the command response are zero (doc/commands.rst, Response), and every AXI4-Lite access is answered OKAY (doc/registers.rst)"

# reserved command bits
[[allow]]
what = "unread_input"
names = [
  "cmd_data[10]", "cmd_data[11]", "cmd_data[12]", "cmd_data[13]", "cmd_data[14]", "cmd_data[15]",
  "cmd_data[23]", "cmd_data[31]", "cmd_data[39]", "cmd_data[40]", "cmd_data[41]", "cmd_data[42]",
  "cmd_data[43]", "cmd_data[44]", "cmd_data[45]", "cmd_data[46]", "cmd_data[47]", "cmd_data[56]",
  "cmd_data[57]", "cmd_data[58]", "cmd_data[59]", "cmd_data[60]", "cmd_data[61]", "cmd_data[62]",
  "cmd_data[63]", "cmd_data[64]", "cmd_data[65]", "cmd_data[66]", "cmd_data[67]", "cmd_data[68]",
  "cmd_data[69]", "cmd_data[70]", "cmd_data[71]", "cmd_data[72]", "cmd_data[73]", "cmd_data[74]",
  "cmd_data[75]", "cmd_data[76]", "cmd_data[77]", "cmd_data[78]", "cmd_data[79]", "cmd_data[80]",
  "cmd_data[81]", "cmd_data[82]", "cmd_data[83]", "cmd_data[84]", "cmd_data[85]", "cmd_data[86]",
  "cmd_data[87]", "cmd_data[88]", "cmd_data[89]", "cmd_data[90]", "cmd_data[91]", "cmd_data[92]",
  "cmd_data[93]", "cmd_data[94]", "cmd_data[95]", "cmd_data[96]", "cmd_data[97]", "cmd_data[98]",
  "cmd_data[99]", "cmd_data[100]", "cmd_data[101]", "cmd_data[102]", "cmd_data[103]", "cmd_data[104]",
  "cmd_data[105]", "cmd_data[106]", "cmd_data[107]", "cmd_data[108]", "cmd_data[109]", "cmd_data[110]",
  "cmd_data[111]", "cmd_data[112]", "cmd_data[113]", "cmd_data[114]", "cmd_data[115]", "cmd_data[116]",
  "cmd_data[117]", "cmd_data[118]", "cmd_data[119]", "cmd_data[120]", "cmd_data[121]", "cmd_data[122]",
  "cmd_data[123]", "cmd_data[124]", "cmd_data[125]", "cmd_data[126]", "cmd_data[127]"
]
reason = "reserved bits of the command word, written as zero and ignored (doc/commands.rst, Command word)"

# The probes read the backlog and the slot table inside the design, so they run in a second build of the bench
# and stay out of the one that also runs on netlists. Only the coverage check runs them: the mutants check
# simulates a flattened netlist, in which the binds find no cps_dep or cps_sched and the probes drop out.
[[extra_bench]]
top = "cps_tb"
files = [
  "tb/cps_bench_pkg.sv",
  "tb/cps_tb.sv",
  "tb/cps_tb_axi.sv",
  "tb/cps_tb_cluster.sv",
  "tb/cps_tb_command.sv",
  "tb/cps_tb_hbm.sv",
  "tb/cps_tb_tag_check.sv",
  "tb/cps_tb_slot_check.sv",
  "tb/cps_tb_victim_check.sv",
  "tb/cps_tb_grant_check.sv",
  "tb/cps_tb_meet_check.sv",
  "tb/cps_tb_probes.sv"
]
inc = ["tb"]
plusargs = [
  "+test=workload",
  "+test=latency",
  "+test=stall",
  "+test=reset_core",
  "+test=reset_axi",
  "+test=arith8",
  "+test=arith32",
  "+test=slots",
  "+test=hbm",
  "+test=evict_hold",
  "+test=partner",
  "+test=stale_tag",
  "+test=early_victim",
  "+test=starved_entry"
]
timescale = "1ns/1ps"
