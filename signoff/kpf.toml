# Aflao-KPF sign-off configuration
include = "signoff/kpf.limits.toml"
design = "design.json"
patience = 4

# flow folder, which a development run can move (-D flow=build/flow-dev)
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# functional mode
[[mode]]
name = "func"
sdc = ["constraints/kpf_func.sdc"]

# scan shift
[[mode]]
name = "shift"
sdc = ["constraints/kpf_shift.sdc"]

# own macro models
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# reset inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "pcie_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a synchronizer in each domain"

# doorbell FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_db_ingress.*gray*"]
reason = "Gray-coded pointers of the doorbell FIFO"

# doorbell FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_db_ingress.u_fifo.storage*"]
reason = "FIFO words are read only behind the synchronized write pointer"

# scan chains, stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches 16 chains after global placement, so the RTL ties scan_out low"

# interface fields that are zero by definition
[[allow]]
what = "constant_output"
names = [
  "dout_data[548]", "dout_data[549]", "dout_data[550]", "dout_data[551]",
  "dout_data[588]", "dout_data[589]", "dout_data[590]", "dout_data[591]",
  "dout_data[628]", "dout_data[629]", "dout_data[630]", "dout_data[631]",
  "dout_data[633]", "dout_data[634]", "dout_data[635]", "dout_data[636]",
  "dout_data[637]", "dout_data[638]", "dout_data[639]", "fch_req_data[0]",
  "fch_req_data[1]", "fch_req_data[2]", "fch_req_data[69]", "fch_req_data[70]",
  "fch_req_data[71]", "fch_req_data[72]", "fch_req_data[73]", "fch_req_data[74]",
  "fch_req_data[75]", "fch_req_data[76]", "fch_req_data[77]", "fch_req_data[78]",
  "fch_req_data[79]", "fch_req_data[80]", "fch_req_data[81]", "fch_req_data[82]",
  "fch_req_data[83]", "fch_req_data[84]", "fch_req_data[85]", "fch_req_data[86]",
  "fch_req_data[87]", "fch_req_data[88]", "fch_req_data[89]", "fch_req_data[90]",
  "fch_req_data[91]", "fch_req_data[92]", "fch_req_data[93]", "fch_req_data[94]",
  "fch_req_data[95]"
]
reason = "the interface defines these bits as zero: the four top bits of each SGE field and S[127:121] of the sidecar, the low address bits of every fetch (a context is 16-byte and a page-table entry 8-byte aligned), and fch_req_data[95:69]"

# interface fields that the block ignores
[[allow]]
what = "unread_input"
names = [
  "db_data[5]", "db_data[6]", "db_data[7]", "db_data[8]", "db_data[9]", "db_data[10]",
  "db_data[11]", "db_data[12]", "db_data[13]", "db_data[14]", "db_data[15]",
  "db_data[32]", "db_data[33]", "db_data[34]", "db_data[35]", "db_data[36]",
  "db_data[37]", "db_data[38]", "db_data[39]", "db_data[40]", "db_data[41]",
  "db_data[42]", "db_data[43]", "db_data[44]", "db_data[45]", "db_data[46]",
  "db_data[47]", "db_data[48]", "db_data[49]", "db_data[50]", "db_data[51]",
  "db_data[52]", "db_data[53]", "db_data[54]", "db_data[55]", "db_data[56]",
  "db_data[57]", "db_data[58]", "db_data[59]", "db_data[60]", "db_data[61]",
  "db_data[62]", "db_data[63]", "fch_rsp_data[133]", "fch_rsp_data[134]",
  "fch_rsp_data[135]", "fch_rsp_data[136]", "fch_rsp_data[137]", "fch_rsp_data[138]",
  "fch_rsp_data[139]", "fch_rsp_data[140]", "fch_rsp_data[141]", "fch_rsp_data[142]",
  "fch_rsp_data[143]", "fch_rsp_data[144]", "fch_rsp_data[145]", "fch_rsp_data[146]",
  "fch_rsp_data[147]", "fch_rsp_data[148]", "fch_rsp_data[149]", "fch_rsp_data[150]",
  "fch_rsp_data[151]", "fch_rsp_data[152]", "fch_rsp_data[153]", "fch_rsp_data[154]",
  "fch_rsp_data[155]", "fch_rsp_data[156]", "fch_rsp_data[157]", "fch_rsp_data[158]",
  "fch_rsp_data[159]", "fch_rsp_data[160]", "fch_rsp_data[161]", "fch_rsp_data[162]",
  "fch_rsp_data[163]", "fch_rsp_data[164]", "fch_rsp_data[165]", "fch_rsp_data[166]",
  "fch_rsp_data[167]", "fch_rsp_data[168]", "fch_rsp_data[169]", "fch_rsp_data[170]",
  "fch_rsp_data[171]", "fch_rsp_data[172]", "fch_rsp_data[173]", "fch_rsp_data[174]",
  "fch_rsp_data[175]", "fch_rsp_data[176]", "fch_rsp_data[177]", "fch_rsp_data[178]",
  "fch_rsp_data[179]", "fch_rsp_data[180]", "fch_rsp_data[181]", "fch_rsp_data[182]",
  "fch_rsp_data[183]", "fch_rsp_data[184]", "fch_rsp_data[185]", "fch_rsp_data[186]",
  "fch_rsp_data[187]", "fch_rsp_data[188]", "fch_rsp_data[189]", "fch_rsp_data[190]",
  "fch_rsp_data[191]", "fch_rsp_data[192]", "fch_rsp_data[193]", "fch_rsp_data[194]",
  "fch_rsp_data[195]", "fch_rsp_data[196]", "fch_rsp_data[197]", "fch_rsp_data[198]",
  "fch_rsp_data[199]", "fch_rsp_data[200]", "fch_rsp_data[201]", "fch_rsp_data[202]",
  "fch_rsp_data[203]", "fch_rsp_data[204]", "fch_rsp_data[205]", "fch_rsp_data[206]",
  "fch_rsp_data[207]", "fch_rsp_data[208]", "fch_rsp_data[209]", "fch_rsp_data[210]",
  "fch_rsp_data[211]", "fch_rsp_data[212]", "fch_rsp_data[213]", "fch_rsp_data[214]",
  "fch_rsp_data[215]", "fch_rsp_data[216]", "fch_rsp_data[217]", "fch_rsp_data[218]",
  "fch_rsp_data[219]", "fch_rsp_data[220]", "fch_rsp_data[221]", "fch_rsp_data[222]",
  "fch_rsp_data[223]", "fch_rsp_data[224]", "fch_rsp_data[225]", "fch_rsp_data[226]",
  "fch_rsp_data[227]", "fch_rsp_data[228]", "fch_rsp_data[229]", "fch_rsp_data[230]",
  "fch_rsp_data[231]", "fch_rsp_data[232]", "fch_rsp_data[233]", "fch_rsp_data[234]",
  "fch_rsp_data[235]", "fch_rsp_data[236]", "fch_rsp_data[237]", "fch_rsp_data[238]",
  "fch_rsp_data[239]", "fch_rsp_data[240]", "fch_rsp_data[241]", "fch_rsp_data[242]",
  "fch_rsp_data[243]", "fch_rsp_data[244]", "fch_rsp_data[245]", "fch_rsp_data[246]",
  "fch_rsp_data[247]", "fch_rsp_data[248]", "fch_rsp_data[249]", "fch_rsp_data[250]",
  "fch_rsp_data[251]", "fch_rsp_data[252]", "fch_rsp_data[253]", "fch_rsp_data[254]",
  "fch_rsp_data[255]"
]
reason = "the interface defines these bits as ignored: doorbell record bits other than the slot and producer index, and fch_rsp_data[255:133]"

# doorbell FIFO read-side state
[[crossing]]
scheme = "synchroniser"
from = ["u_doorbell_core_reset_sync.second_stage"]
reason = "the core-side reset of the doorbell FIFO is taken into the PCIe domain through a two-stage synchronizer, so that the write side sees the read side live"

# test-mode reset bypass
[[coverage.exclude]]
module = "kpf_reset_sync"
text = ["assign rst_n = test_mode ? async_rst_n : second_stage;"]
reason = "test_mode is held at 0 in functional use, so only scan patterns take the pin reset through this arm"
