include = "signoff/tex_l1_bank.limits.toml"
design = "designs/tex_l1_bank.json"
# the routed level is large for the tools' default time-outs
patience = 2

[files]
synth = "build/tex_l1_bank/results/asap7/tex_l1_bank/base/1_2_yosys.v"
odb = "build/tex_l1_bank/results/asap7/tex_l1_bank/base/6_final.odb"
gds = "build/tex_l1_bank/results/asap7/tex_l1_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tex_l1_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tex_l1_bank.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tex_l1_bank.sdc"]

# partition pins: 700 ps of each core cycle are left to the spine, and half the test clock to the tester
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_32x46"

# register files of the top, which the bench around the partition simulates
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flip-flops for scan flip-flops after the floorplan and stitches four chains after the first placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's clock gates and scan flops take their test controls from scan_en alone, so test_mode stands on the partition's pin list only for the top's wiring"

# the workload run's peak window
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
