include = ["signoff/denc_slice.limits.toml", "signoff/denc_slice.timing.toml"]
design = "designs/denc_slice.json"

[files]
synth = "build/denc_slice/synth.v"
odb = "build/denc_slice/final.odb"
gds = "build/denc_slice/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[power]
workload = "test=allchange"
