include = ["signoff/ren_top.limits.toml", "signoff/ren_top.power.toml"]
design = "design.json"

# Timing views of the hardened slice. Early runs on the synthesized top take the views written
# from the synthesized slice instead (-D slice_views=build/ren_slice/early_views).
[vars]
slice_views = "build/ren_slice/abstract"

[files]
synth = "build/ren_top/synth/ren_top.v"
def = "build/ren_top/final/ren_top.def"
gds = "build/ren_top/final/ren_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/ren_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ren_top.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "ren_slice"
report = "build/signoff_slice/report.json"
lef = "build/ren_slice/abstract/ren_slice.lef"
gds = "build/ren_slice/abstract/ren_slice.gds"
lib = { slow = "$slice_views/ren_slice_slow.lib", typical = "$slice_views/ren_slice_typical.lib", fast = "$slice_views/ren_slice_fast.lib" }

# Reset cases that the twelve runs of design.json leave out, which are a reset of either domain
# during a register access and stale transfers after the core reset. Coverage and mutants run it.
[[extra_bench]]
top = "ren_tb"
files = ["tb/ren_tb.sv"]
plusargs = ["+test=reset_ports"]

# Resets, functional mode
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "each raw reset drives only its own two-flop reset synchronizer, which samples it as data"

# Register port handshake, both directions
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.reg_up", "u_regport.reg_state[0]", "u_regport.reg_core_down_seen", "u_regport.core_up", "u_regport.core_ack", "u_regport.core_reg_down_seen"]
reason = "request, acknowledge and each side's out-of-reset state cross through sync_2ff as levels"

# Register port data, held while its qualifier crosses
[[crossing]]
scheme = "qualified"
from = ["u_regport.reg_hold_write", "u_regport.reg_hold_addr", "u_regport.reg_hold_wdata"]
reason = "the request is held from before the request level rises until after the acknowledge returns, and the core side loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regport.core_rdata_hold"]
reason = "the read data is loaded one core cycle before the acknowledge rises and held until the request falls, and the reg side loads it into reg_rdata only on reg_capture, at least two reg_clk edges after the acknowledge's first synchronizer stage can see it"

[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan, and scan_out is tied low in the RTL; the RTL ties the slices' scan_in low, the stitched chains drive them, and with scan_en at 0 no slice reads them"
