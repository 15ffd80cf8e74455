include = ["signoff/denc_slice.limits.toml", "signoff/denc_slice.timing.toml"]
design = "designs/denc_slice.json"

[files]
synth = "build/denc_slice/synth.v"
odb = "build/denc_slice/final.odb"
gds = "build/denc_slice/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# The slice is tested where it stands, so its bench also needs the mirror's model.
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[power]
workload = "test=allchange,seed=3"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
