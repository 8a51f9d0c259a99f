# the block's sign-off configuration without its design files and workload: signoff/ipf_build.toml names the
# base build's files, which signoff/ipf.toml (the virus run) and signoff/ipf_typical.toml (the typical run, for
# power alone) sign off, and signoff/ipf_eco.toml names those of release 1.3, the ECO on it
# a flat design of 62,000 cells and nine macros: every tool gets three times its usual time
patience = 3

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ipf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipf_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ipf_bist.sdc"]

# register port crossing, levels through ipf_sync
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.xreq_q"]
reason = "request level from the register port side, sampled by the core side"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.xack_q", "u_reg_port.core_ready_q"]
reason = "acknowledge and core-ready levels from the core side, sampled by the register port side"

# words held stable while their level crosses
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.req_write_q", "u_reg_port.req_addr_q", "u_reg_port.req_wdata_q"]
reason = "request word, taken by the core side only after it has seen the request level"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.resp_err_q", "u_reg_port.resp_rdata_q"]
reason = "response word, taken by the register port side only after it has seen the acknowledge level"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "asynchronous at the pins, each through a two-flop synchronizer to a synchronous reset"

# the widest setting is eight bits, and a counter is cleared by any write, so the upper write data is not read
[[allow]]
what = "unread_input"
names = ["reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register map's writable fields all lie in bits 7 to 0 of the write data"

# scan flops are swapped in and stitched by location after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan is inserted in the layout; scan_out is tied low in the RTL"

[routing]
top_supply_layer = "M9"

# each bump feeds its rail's M9 strap under its 16 um landing, at the points
# that flow/pdn.tcl writes to bump_sources.tsv
[power]
mode = "func"
sources.VDD = [
  ["M9", 22.533, 13.6], ["M9", 22.533, 16.8], ["M9", 22.533, 20], ["M9", 22.533, 23.2], ["M9", 22.533, 26.4],
  ["M9", 22.533, 93.6], ["M9", 22.533, 96.8], ["M9", 22.533, 100], ["M9", 22.533, 103.2], ["M9", 22.533, 106.4],
  ["M9", 62.529, 53.6], ["M9", 62.529, 56.8], ["M9", 62.529, 60], ["M9", 62.529, 63.2], ["M9", 62.529, 66.4],
  ["M9", 102.525, 13.6], ["M9", 102.525, 16.8], ["M9", 102.525, 20], ["M9", 102.525, 23.2], ["M9", 102.525, 26.4],
  ["M9", 102.525, 93.6], ["M9", 102.525, 96.8], ["M9", 102.525, 100], ["M9", 102.525, 103.2], ["M9", 102.525, 106.4],
  ["M9", 142.521, 53.6], ["M9", 142.521, 56.8], ["M9", 142.521, 60], ["M9", 142.521, 63.2], ["M9", 142.521, 66.4],
  ["M9", 182.517, 13.6], ["M9", 182.517, 16.8], ["M9", 182.517, 20], ["M9", 182.517, 23.2], ["M9", 182.517, 26.4],
  ["M9", 182.517, 93.6], ["M9", 182.517, 96.8], ["M9", 182.517, 100], ["M9", 182.517, 103.2], ["M9", 182.517, 106.4],
  ["M9", 222.513, 53.6], ["M9", 222.513, 56.8], ["M9", 222.513, 60], ["M9", 222.513, 63.2], ["M9", 222.513, 66.4],
]
sources.VSS = [
  ["M9", 15.867, 53.6], ["M9", 15.867, 56.8], ["M9", 15.867, 60], ["M9", 15.867, 63.2], ["M9", 15.867, 66.4],
  ["M9", 55.863, 13.6], ["M9", 55.863, 16.8], ["M9", 55.863, 20], ["M9", 55.863, 23.2], ["M9", 55.863, 26.4],
  ["M9", 55.863, 93.6], ["M9", 55.863, 96.8], ["M9", 55.863, 100], ["M9", 55.863, 103.2], ["M9", 55.863, 106.4],
  ["M9", 95.859, 53.6], ["M9", 95.859, 56.8], ["M9", 95.859, 60], ["M9", 95.859, 63.2], ["M9", 95.859, 66.4],
  ["M9", 135.855, 13.6], ["M9", 135.855, 16.8], ["M9", 135.855, 20], ["M9", 135.855, 23.2], ["M9", 135.855, 26.4],
  ["M9", 135.855, 93.6], ["M9", 135.855, 96.8], ["M9", 135.855, 100], ["M9", 135.855, 103.2], ["M9", 135.855, 106.4],
  ["M9", 175.851, 53.6], ["M9", 175.851, 56.8], ["M9", 175.851, 60], ["M9", 175.851, 63.2], ["M9", 175.851, 66.4],
  ["M9", 215.847, 13.6], ["M9", 215.847, 16.8], ["M9", 215.847, 20], ["M9", 215.847, 23.2], ["M9", 215.847, 26.4],
  ["M9", 215.847, 93.6], ["M9", 215.847, 96.8], ["M9", 215.847, 100], ["M9", 215.847, 103.2], ["M9", 215.847, 106.4],
]

# a stuck bit in one way's model must fail the BIST run
[[fault]]
patch = "tests/faults/bist_stuck_bit.patch"
fails = "bench"

