# Qeshm-UBD revision A sign-off configuration

include = ["signoff/qeshm_ubd.limits.toml", "signoff/qeshm_ubd.power.toml"]
design = "design.json"

# Double every tool's time-out. The misfit bench's gate-level runs take about
# 11 of the default 20 minutes alone and have timed out on a shared machine.
patience = 2

[files]
synth = "build/qeshm_ubd/1_synth.v"
odb = "build/qeshm_ubd/final.odb"
gds = "build/qeshm_ubd/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qeshm_ubd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qeshm_ubd_shift.sdc"]

# Own models, since the kit's are missing or OR their writes
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after global placement"

# Port budgets beyond the locked ones: the functional ports keep their budgets in shift mode, and the scan ports
# get the budgets that the tester side of the chip's scan path allows.
[[timing.port]]
name = "cw_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "burst_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Inputs and outputs that the interface leaves unused
[[allow]]
what = "unread_input"
names = ["cw_tkeep"]
reason = "the byte enables are not used; the codeword's length comes from its tag (interface, Ingress)"

[[allow]]
what = "unread_input"
names = ["cw_tuser[45]", "cw_tuser[47]"]
reason = "bit 47 of the tag is reserved, and bit 45 only tells a corrected codeword from a clean one, which the design treats alike; status 2 and 3 both have bit 46 set"

[[allow]]
what = "constant_output"
names = ["cfg_m_tdata[60]", "cfg_m_tdata[61]", "cfg_m_tdata[62]"]
reason = "bits 62:60 of every response type code (0x83, 0x84, 0x8F) are zero (interface, Response beats)"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_request_fifo.read_binary[4]", "u_request_fifo.read_gray", "u_request_fifo.u_write_gray_sync.async_in", "u_response_fifo.read_binary[4]", "u_response_fifo.read_gray", "u_response_fifo.u_write_gray_sync.async_in"]
reason = "Gray pointers of the two asynchronous FIFOs, each into a two-stage synchronizer; synthesis merges each pointer's top Gray bit with its binary top bit"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_sched_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a synchronizer in each domain that it resets"

[[crossing]]
scheme = "qualified"
from = ["u_request_fifo.g_word[*].word", "u_response_fifo.g_word[*].word"]
reason = "FIFO words, read only after the synchronized write pointer shows them written"
