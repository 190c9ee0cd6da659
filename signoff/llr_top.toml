include = ["signoff/llr_top.limits.toml", "signoff/llr_top.sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/llr_top/synth.v"
odb = "build/llr_top/final.odb"
gds = "build/llr_top/final.gds"

# Corners of the kit; the shift mode reads the partitions' shift views through corners of its own,
# with the same Liberty and RC as the slow and fast ones
[[corner]]
name = "SS"

[[corner]]
name = "TT"

[[corner]]
name = "FF"

[[corner]]
name = "SS_rcmax"
role = "slow"

[[corner]]
name = "FF_rcmin"
role = "fast"

[[mode]]
name = "func"
sdc = ["constraints/llr_top.func.sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name = "shift"
sdc = ["constraints/llr_top.shift.sdc"]
corners = ["SS_rcmax", "FF_rcmin"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "llr_channel"
lef = "build/llr_channel/views/llr_channel.lef"
gds = "build/llr_channel/final.gds"
lib = { SS = "build/llr_channel/views/llr_channel_slow.lib", TT = "build/llr_channel/views/llr_channel_typical.lib", FF = "build/llr_channel/views/llr_channel_fast.lib", SS_rcmax = "build/llr_channel/views/llr_channel_shift_slow.lib", FF_rcmin = "build/llr_channel/views/llr_channel_shift_fast.lib" }

# The ring reset is synchronous to ring_clk, with the timing of ring_in_valid
[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan chains start and end on core_clk flops; the ports carry nothing in the functional mode, so the outside keeps 100 ps
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis"


# Clock domain crossings of the top's own logic (specification, section Resets)
[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n_*", "tx_rst_n_*"]
to = ["u_channel_*.core_rst_n", "u_channel_*.rx_rst_n", "u_channel_*.tx_rst_n"]
reason = "each partition synchronizes its resets inside, where its own sign-off checks the crossings"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "asynchronous assertion, released through the top's reset synchronizer and each column's behind it"

# Fields that the block fills in or clears (interface, section Ports of llr_top)
[[allow]]
what = "unread_input"
names = [
  "sched_tx_data[0]", "sched_tx_data[1]", "sched_tx_data[2]", "sched_tx_data[3]", "sched_tx_data[4]", "sched_tx_data[5]", "sched_tx_data[6]", "sched_tx_data[7]",
  "sched_tx_data[8]", "sched_tx_data[9]", "sched_tx_data[10]", "sched_tx_data[11]", "sched_tx_data[12]", "sched_tx_data[13]", "sched_tx_data[14]", "sched_tx_data[15]",
  "sched_tx_data[16]", "sched_tx_data[17]", "sched_tx_data[18]", "sched_tx_data[19]", "sched_tx_data[20]", "sched_tx_data[21]", "sched_tx_data[22]", "sched_tx_data[23]",
  "sched_tx_data[24]", "sched_tx_data[25]", "sched_tx_data[26]", "sched_tx_data[27]", "sched_tx_data[28]", "sched_tx_data[29]", "sched_tx_data[30]", "sched_tx_data[31]",
  "sched_tx_data[128]", "sched_tx_data[129]", "sched_tx_data[130]", "sched_tx_data[131]", "sched_tx_data[132]", "sched_tx_data[133]", "sched_tx_data[134]", "sched_tx_data[135]",
  "sched_tx_data[136]", "sched_tx_data[137]", "sched_tx_data[138]", "sched_tx_data[139]", "sched_tx_data[140]", "sched_tx_data[141]", "sched_tx_data[142]", "sched_tx_data[143]",
  "sched_tx_data[144]", "sched_tx_data[145]", "sched_tx_data[146]", "sched_tx_data[147]", "sched_tx_data[148]", "sched_tx_data[149]", "sched_tx_data[150]", "sched_tx_data[151]",
  "sched_tx_data[152]", "sched_tx_data[153]", "sched_tx_data[154]", "sched_tx_data[155]", "sched_tx_data[156]", "sched_tx_data[157]", "sched_tx_data[158]", "sched_tx_data[159]",
  "sched_tx_data[256]", "sched_tx_data[257]", "sched_tx_data[258]", "sched_tx_data[259]", "sched_tx_data[260]", "sched_tx_data[261]", "sched_tx_data[262]", "sched_tx_data[263]",
  "sched_tx_data[264]", "sched_tx_data[265]", "sched_tx_data[266]", "sched_tx_data[267]", "sched_tx_data[268]", "sched_tx_data[269]", "sched_tx_data[270]", "sched_tx_data[271]",
  "sched_tx_data[272]", "sched_tx_data[273]", "sched_tx_data[274]", "sched_tx_data[275]", "sched_tx_data[276]", "sched_tx_data[277]", "sched_tx_data[278]", "sched_tx_data[279]",
  "sched_tx_data[280]", "sched_tx_data[281]", "sched_tx_data[282]", "sched_tx_data[283]", "sched_tx_data[284]", "sched_tx_data[285]", "sched_tx_data[286]", "sched_tx_data[287]",
  "sched_tx_data[384]", "sched_tx_data[385]", "sched_tx_data[386]", "sched_tx_data[387]", "sched_tx_data[388]", "sched_tx_data[389]", "sched_tx_data[390]", "sched_tx_data[391]",
  "sched_tx_data[392]", "sched_tx_data[393]", "sched_tx_data[394]", "sched_tx_data[395]", "sched_tx_data[396]", "sched_tx_data[397]", "sched_tx_data[398]", "sched_tx_data[399]",
  "sched_tx_data[400]", "sched_tx_data[401]", "sched_tx_data[402]", "sched_tx_data[403]", "sched_tx_data[404]", "sched_tx_data[405]", "sched_tx_data[406]", "sched_tx_data[407]",
  "sched_tx_data[408]", "sched_tx_data[409]", "sched_tx_data[410]", "sched_tx_data[411]", "sched_tx_data[412]", "sched_tx_data[413]", "sched_tx_data[414]", "sched_tx_data[415]",
  "sched_tx_data[512]", "sched_tx_data[513]", "sched_tx_data[514]", "sched_tx_data[515]", "sched_tx_data[516]", "sched_tx_data[517]", "sched_tx_data[518]", "sched_tx_data[519]",
  "sched_tx_data[520]", "sched_tx_data[521]", "sched_tx_data[522]", "sched_tx_data[523]", "sched_tx_data[524]", "sched_tx_data[525]", "sched_tx_data[526]", "sched_tx_data[527]",
  "sched_tx_data[528]", "sched_tx_data[529]", "sched_tx_data[530]", "sched_tx_data[531]", "sched_tx_data[532]", "sched_tx_data[533]", "sched_tx_data[534]", "sched_tx_data[535]",
  "sched_tx_data[536]", "sched_tx_data[537]", "sched_tx_data[538]", "sched_tx_data[539]", "sched_tx_data[540]", "sched_tx_data[541]", "sched_tx_data[542]", "sched_tx_data[543]",
  "sched_tx_data[640]", "sched_tx_data[641]", "sched_tx_data[642]", "sched_tx_data[643]", "sched_tx_data[644]", "sched_tx_data[645]", "sched_tx_data[646]", "sched_tx_data[647]",
  "sched_tx_data[648]", "sched_tx_data[649]", "sched_tx_data[650]", "sched_tx_data[651]", "sched_tx_data[652]", "sched_tx_data[653]", "sched_tx_data[654]", "sched_tx_data[655]",
  "sched_tx_data[656]", "sched_tx_data[657]", "sched_tx_data[658]", "sched_tx_data[659]", "sched_tx_data[660]", "sched_tx_data[661]", "sched_tx_data[662]", "sched_tx_data[663]",
  "sched_tx_data[664]", "sched_tx_data[665]", "sched_tx_data[666]", "sched_tx_data[667]", "sched_tx_data[668]", "sched_tx_data[669]", "sched_tx_data[670]", "sched_tx_data[671]",
  "sched_tx_data[768]", "sched_tx_data[769]", "sched_tx_data[770]", "sched_tx_data[771]", "sched_tx_data[772]", "sched_tx_data[773]", "sched_tx_data[774]", "sched_tx_data[775]",
  "sched_tx_data[776]", "sched_tx_data[777]", "sched_tx_data[778]", "sched_tx_data[779]", "sched_tx_data[780]", "sched_tx_data[781]", "sched_tx_data[782]", "sched_tx_data[783]",
  "sched_tx_data[784]", "sched_tx_data[785]", "sched_tx_data[786]", "sched_tx_data[787]", "sched_tx_data[788]", "sched_tx_data[789]", "sched_tx_data[790]", "sched_tx_data[791]",
  "sched_tx_data[792]", "sched_tx_data[793]", "sched_tx_data[794]", "sched_tx_data[795]", "sched_tx_data[796]", "sched_tx_data[797]", "sched_tx_data[798]", "sched_tx_data[799]",
  "sched_tx_data[896]", "sched_tx_data[897]", "sched_tx_data[898]", "sched_tx_data[899]", "sched_tx_data[900]", "sched_tx_data[901]", "sched_tx_data[902]", "sched_tx_data[903]",
  "sched_tx_data[904]", "sched_tx_data[905]", "sched_tx_data[906]", "sched_tx_data[907]", "sched_tx_data[908]", "sched_tx_data[909]", "sched_tx_data[910]", "sched_tx_data[911]",
  "sched_tx_data[912]", "sched_tx_data[913]", "sched_tx_data[914]", "sched_tx_data[915]", "sched_tx_data[916]", "sched_tx_data[917]", "sched_tx_data[918]", "sched_tx_data[919]",
  "sched_tx_data[920]", "sched_tx_data[921]", "sched_tx_data[922]", "sched_tx_data[923]", "sched_tx_data[924]", "sched_tx_data[925]", "sched_tx_data[926]", "sched_tx_data[927]",
]
reason = "bits 31:0 of each channel's frame must be zero and are replaced by the acknowledge, sequence and CRC"

[[allow]]
what = "constant_output"
names = [
  "sched_rx_data[0]", "sched_rx_data[1]", "sched_rx_data[2]", "sched_rx_data[3]", "sched_rx_data[4]", "sched_rx_data[5]", "sched_rx_data[6]", "sched_rx_data[7]",
  "sched_rx_data[8]", "sched_rx_data[9]", "sched_rx_data[10]", "sched_rx_data[11]", "sched_rx_data[12]", "sched_rx_data[13]", "sched_rx_data[14]", "sched_rx_data[15]",
  "sched_rx_data[16]", "sched_rx_data[17]", "sched_rx_data[18]", "sched_rx_data[19]", "sched_rx_data[20]", "sched_rx_data[21]", "sched_rx_data[22]", "sched_rx_data[23]",
  "sched_rx_data[24]", "sched_rx_data[25]", "sched_rx_data[26]", "sched_rx_data[27]", "sched_rx_data[28]", "sched_rx_data[29]", "sched_rx_data[30]", "sched_rx_data[31]",
  "sched_rx_data[128]", "sched_rx_data[129]", "sched_rx_data[130]", "sched_rx_data[131]", "sched_rx_data[132]", "sched_rx_data[133]", "sched_rx_data[134]", "sched_rx_data[135]",
  "sched_rx_data[136]", "sched_rx_data[137]", "sched_rx_data[138]", "sched_rx_data[139]", "sched_rx_data[140]", "sched_rx_data[141]", "sched_rx_data[142]", "sched_rx_data[143]",
  "sched_rx_data[144]", "sched_rx_data[145]", "sched_rx_data[146]", "sched_rx_data[147]", "sched_rx_data[148]", "sched_rx_data[149]", "sched_rx_data[150]", "sched_rx_data[151]",
  "sched_rx_data[152]", "sched_rx_data[153]", "sched_rx_data[154]", "sched_rx_data[155]", "sched_rx_data[156]", "sched_rx_data[157]", "sched_rx_data[158]", "sched_rx_data[159]",
  "sched_rx_data[256]", "sched_rx_data[257]", "sched_rx_data[258]", "sched_rx_data[259]", "sched_rx_data[260]", "sched_rx_data[261]", "sched_rx_data[262]", "sched_rx_data[263]",
  "sched_rx_data[264]", "sched_rx_data[265]", "sched_rx_data[266]", "sched_rx_data[267]", "sched_rx_data[268]", "sched_rx_data[269]", "sched_rx_data[270]", "sched_rx_data[271]",
  "sched_rx_data[272]", "sched_rx_data[273]", "sched_rx_data[274]", "sched_rx_data[275]", "sched_rx_data[276]", "sched_rx_data[277]", "sched_rx_data[278]", "sched_rx_data[279]",
  "sched_rx_data[280]", "sched_rx_data[281]", "sched_rx_data[282]", "sched_rx_data[283]", "sched_rx_data[284]", "sched_rx_data[285]", "sched_rx_data[286]", "sched_rx_data[287]",
  "sched_rx_data[384]", "sched_rx_data[385]", "sched_rx_data[386]", "sched_rx_data[387]", "sched_rx_data[388]", "sched_rx_data[389]", "sched_rx_data[390]", "sched_rx_data[391]",
  "sched_rx_data[392]", "sched_rx_data[393]", "sched_rx_data[394]", "sched_rx_data[395]", "sched_rx_data[396]", "sched_rx_data[397]", "sched_rx_data[398]", "sched_rx_data[399]",
  "sched_rx_data[400]", "sched_rx_data[401]", "sched_rx_data[402]", "sched_rx_data[403]", "sched_rx_data[404]", "sched_rx_data[405]", "sched_rx_data[406]", "sched_rx_data[407]",
  "sched_rx_data[408]", "sched_rx_data[409]", "sched_rx_data[410]", "sched_rx_data[411]", "sched_rx_data[412]", "sched_rx_data[413]", "sched_rx_data[414]", "sched_rx_data[415]",
  "sched_rx_data[512]", "sched_rx_data[513]", "sched_rx_data[514]", "sched_rx_data[515]", "sched_rx_data[516]", "sched_rx_data[517]", "sched_rx_data[518]", "sched_rx_data[519]",
  "sched_rx_data[520]", "sched_rx_data[521]", "sched_rx_data[522]", "sched_rx_data[523]", "sched_rx_data[524]", "sched_rx_data[525]", "sched_rx_data[526]", "sched_rx_data[527]",
  "sched_rx_data[528]", "sched_rx_data[529]", "sched_rx_data[530]", "sched_rx_data[531]", "sched_rx_data[532]", "sched_rx_data[533]", "sched_rx_data[534]", "sched_rx_data[535]",
  "sched_rx_data[536]", "sched_rx_data[537]", "sched_rx_data[538]", "sched_rx_data[539]", "sched_rx_data[540]", "sched_rx_data[541]", "sched_rx_data[542]", "sched_rx_data[543]",
  "sched_rx_data[640]", "sched_rx_data[641]", "sched_rx_data[642]", "sched_rx_data[643]", "sched_rx_data[644]", "sched_rx_data[645]", "sched_rx_data[646]", "sched_rx_data[647]",
  "sched_rx_data[648]", "sched_rx_data[649]", "sched_rx_data[650]", "sched_rx_data[651]", "sched_rx_data[652]", "sched_rx_data[653]", "sched_rx_data[654]", "sched_rx_data[655]",
  "sched_rx_data[656]", "sched_rx_data[657]", "sched_rx_data[658]", "sched_rx_data[659]", "sched_rx_data[660]", "sched_rx_data[661]", "sched_rx_data[662]", "sched_rx_data[663]",
  "sched_rx_data[664]", "sched_rx_data[665]", "sched_rx_data[666]", "sched_rx_data[667]", "sched_rx_data[668]", "sched_rx_data[669]", "sched_rx_data[670]", "sched_rx_data[671]",
  "sched_rx_data[768]", "sched_rx_data[769]", "sched_rx_data[770]", "sched_rx_data[771]", "sched_rx_data[772]", "sched_rx_data[773]", "sched_rx_data[774]", "sched_rx_data[775]",
  "sched_rx_data[776]", "sched_rx_data[777]", "sched_rx_data[778]", "sched_rx_data[779]", "sched_rx_data[780]", "sched_rx_data[781]", "sched_rx_data[782]", "sched_rx_data[783]",
  "sched_rx_data[784]", "sched_rx_data[785]", "sched_rx_data[786]", "sched_rx_data[787]", "sched_rx_data[788]", "sched_rx_data[789]", "sched_rx_data[790]", "sched_rx_data[791]",
  "sched_rx_data[792]", "sched_rx_data[793]", "sched_rx_data[794]", "sched_rx_data[795]", "sched_rx_data[796]", "sched_rx_data[797]", "sched_rx_data[798]", "sched_rx_data[799]",
  "sched_rx_data[896]", "sched_rx_data[897]", "sched_rx_data[898]", "sched_rx_data[899]", "sched_rx_data[900]", "sched_rx_data[901]", "sched_rx_data[902]", "sched_rx_data[903]",
  "sched_rx_data[904]", "sched_rx_data[905]", "sched_rx_data[906]", "sched_rx_data[907]", "sched_rx_data[908]", "sched_rx_data[909]", "sched_rx_data[910]", "sched_rx_data[911]",
  "sched_rx_data[912]", "sched_rx_data[913]", "sched_rx_data[914]", "sched_rx_data[915]", "sched_rx_data[916]", "sched_rx_data[917]", "sched_rx_data[918]", "sched_rx_data[919]",
  "sched_rx_data[920]", "sched_rx_data[921]", "sched_rx_data[922]", "sched_rx_data[923]", "sched_rx_data[924]", "sched_rx_data[925]", "sched_rx_data[926]", "sched_rx_data[927]",
]
reason = "bits 31:0 of each channel's read data frame read as zero"

