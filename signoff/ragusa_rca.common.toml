# Sign-off settings that stepping A (ragusa_rca.toml) and stepping B
# (ragusa_rca-b.toml) share: modes, macros, crossings, unread inputs, scan
# and the port budgets outside the locked ones.

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req", "u_bridge_core.ack", "u_core_reset_sync.*"]
reason = "handshake strobes and the core reset state of the register bridge"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.address*", "u_ahb_slave.write*", "u_bridge_core.read_data*"]
reason = "held under the request and acknowledge handshake"

# UNREAD INPUTS
# Port bits that the interface leaves unused.
[[allow]]
what = "unread_input"
names = [
  "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]",
  "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]",
  "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]",
  "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]",
  "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"
]
reason = "the slave decodes ahb_haddr[11:0], a 4 KB window (interface, Registers)"

[[allow]]
what = "unread_input"
names = [
  "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]",
  "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
  "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"
]
reason = "no register has a writable bit above bit 19; reserved bits ignore writes (interface, Registers)"

[[allow]]
what = "unread_input"
names = [
  "ahb_htrans[0]", "ahb_hburst", "ahb_hprot", "ahb_hmastlock"
]
reason = "ahb_htrans[1] alone tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY); ahb_hburst, ahb_hprot and ahb_hmastlock are ignored (interface, Registers)"

[[allow]]
what = "unread_input"
names = [
  "fb_event[0]", "fb_event[1]", "fb_event[2]", "fb_event[3]",
  "fb_event[4]", "fb_event[5]", "fb_event[6]", "fb_event[7]",
  "fb_event[8]", "fb_event[9]", "fb_event[10]", "fb_event[11]",
  "fb_event[12]", "fb_event[13]", "fb_event[14]", "fb_event[15]",
  "fb_event[16]", "fb_event[17]", "fb_event[18]", "fb_event[19]",
  "fb_event[20]", "fb_event[21]", "fb_event[22]", "fb_event[23]",
  "fb_event[24]", "fb_event[25]", "fb_event[26]", "fb_event[27]",
  "fb_event[28]", "fb_event[29]", "fb_event[30]", "fb_event[31]",
  "fb_event[48]", "fb_event[49]", "fb_event[50]", "fb_event[51]",
  "fb_event[52]", "fb_event[53]", "fb_event[54]", "fb_event[55]",
  "fb_event[56]", "fb_event[57]", "fb_event[58]", "fb_event[59]",
  "fb_event[60]", "fb_event[61]", "fb_event[62]", "fb_event[63]",
  "fb_event[64]", "fb_event[65]", "fb_event[66]", "fb_event[67]",
  "fb_event[68]", "fb_event[69]", "fb_event[70]", "fb_event[71]",
  "fb_event[72]", "fb_event[73]", "fb_event[74]", "fb_event[75]",
  "fb_event[76]", "fb_event[77]", "fb_event[78]", "fb_event[79]",
  "fb_event[96]", "fb_event[97]", "fb_event[98]", "fb_event[99]",
  "fb_event[100]", "fb_event[101]", "fb_event[102]", "fb_event[103]",
  "fb_event[104]", "fb_event[105]", "fb_event[106]", "fb_event[107]",
  "fb_event[108]", "fb_event[109]", "fb_event[110]", "fb_event[111]",
  "fb_event[112]", "fb_event[113]", "fb_event[114]", "fb_event[115]",
  "fb_event[116]", "fb_event[117]", "fb_event[118]", "fb_event[119]",
  "fb_event[120]", "fb_event[121]", "fb_event[122]", "fb_event[123]",
  "fb_event[124]", "fb_event[125]", "fb_event[126]", "fb_event[127]",
  "fb_event[144]", "fb_event[145]", "fb_event[146]", "fb_event[147]",
  "fb_event[148]", "fb_event[149]", "fb_event[150]", "fb_event[151]",
  "fb_event[152]", "fb_event[153]", "fb_event[154]", "fb_event[155]",
  "fb_event[156]", "fb_event[157]", "fb_event[158]", "fb_event[159]",
  "fb_event[160]", "fb_event[161]", "fb_event[162]", "fb_event[163]",
  "fb_event[164]", "fb_event[165]", "fb_event[166]", "fb_event[167]",
  "fb_event[168]", "fb_event[169]", "fb_event[170]", "fb_event[171]",
  "fb_event[172]", "fb_event[173]", "fb_event[174]", "fb_event[175]"
]
reason = "bits 31:0 of each feedback event are reserved and ignored (interface, Feedback event)"

[[allow]]
what = "unread_input"
names = [
  "occ_level[0]", "occ_level[1]", "occ_level[2]", "occ_level[3]",
  "occ_level[4]", "occ_level[5]", "occ_level[16]", "occ_level[17]",
  "occ_level[18]", "occ_level[19]", "occ_level[20]", "occ_level[21]",
  "occ_level[32]", "occ_level[33]", "occ_level[34]", "occ_level[35]",
  "occ_level[36]", "occ_level[37]", "occ_level[48]", "occ_level[49]",
  "occ_level[50]", "occ_level[51]", "occ_level[52]", "occ_level[53]",
  "occ_level[64]", "occ_level[65]", "occ_level[66]", "occ_level[67]",
  "occ_level[68]", "occ_level[69]", "occ_level[80]", "occ_level[81]",
  "occ_level[82]", "occ_level[83]", "occ_level[84]", "occ_level[85]",
  "occ_level[96]", "occ_level[97]", "occ_level[98]", "occ_level[99]",
  "occ_level[100]", "occ_level[101]", "occ_level[112]", "occ_level[113]",
  "occ_level[114]", "occ_level[115]", "occ_level[116]", "occ_level[117]"
]
reason = "an event takes level = occ_level[16c+15:16c+4] of its class, and the average adds level >> 2, so bits 5:0 of each class level are not used (specification, Ingress and Event update)"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# PORT BUDGETS OUTSIDE THE LOCKED ONES
# The fabric reset is released synchronously to clk_fabric, so it has the AHB
# budget. Scan ports have a fifth of their clock's period on each side. In
# shift mode the functional budgets stand unchanged.
[[timing.port]]
name = "rst_fabric_n"
modes = ["func", "shift"]
input_ns = [0.0, 1.1]

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = "fb_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "occ_*"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "gnt_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
