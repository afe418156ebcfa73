# Aflao-KPF sign-off configuration
include = "signoff/kpf.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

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
from = ["u_db_ingress.*"]
reason = "FIFO words are read only behind the synchronized write pointer"

# test-mode reset bypass
[[coverage.exclude]]
module = "kpf_reset_sync"
text = ["assign rst_n = test_mode ? async_rst_n : second_stage;"]
reason = "test_mode is held at 0 in functional use, so only scan patterns take the pin reset through this arm"
