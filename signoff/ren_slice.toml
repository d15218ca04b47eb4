include = "signoff/ren_slice.limits.toml"
design = "designs/ren_slice.json"

[files]
synth = "build/ren_slice/synth/ren_slice.v"
def = "build/ren_slice/final/ren_slice.def"
gds = "build/ren_slice/final/ren_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/ren_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ren_slice.shift.sdc"]

# Boundary budgets of the partition: 60% of the period outside the slice each way in
# functional mode, so that the slice and the top add up to one period.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan, and scan_out is tied low in the RTL"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the slice carries the scan port set of the top; it has no test-mode logic of its own, since its flops reset synchronously and its clock gates take scan_en"
