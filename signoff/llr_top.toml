include = "signoff/llr_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/llr_top/synth.v"
odb = "build/llr_top/final.odb"
gds = "build/llr_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/llr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llr_top.shift.sdc"]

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
lib = { slow = "build/llr_channel/views/llr_channel_slow.lib", typical = "build/llr_channel/views/llr_channel_typical.lib", fast = "build/llr_channel/views/llr_channel_fast.lib" }
