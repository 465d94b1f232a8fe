# ===========================================================================
# nhe_slice.toml : sign-off configuration of the slice partition
# ===========================================================================

include = "signoff/nhe_slice.limits.toml"
design  = "designs/nhe_slice.json"
patience = 4

# The build judged, so that a run can take another folder (-D build=FOLDER)
[vars]
build = "build/nhe_slice"

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/nhe_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nhe_slice.sdc"]

# ---------------------------------------------------------------------------
# Port budgets, derived from the engine's in the specification
# ---------------------------------------------------------------------------

# Request in and ready out: the engine's 400 and 500 ps plus 50 ps for the
# top's port buffer and wire
[[timing.port]]
name      = ["req*"]
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.550]

[[timing.port]]
name      = ["res*"]
modes     = ["func"]
output_ns = [0.0, 0.550]

# Broadcast bus and reset from the band registers above the slice; the
# reset copy drives only that stage and the slice pin, and also gates
# req_ready across the slice
[[timing.port]]
name     = ["bc_*"]
modes    = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name     = ["rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.150]

# Error report to the band's collect register
[[timing.port]]
name      = ["err_*"]
modes     = ["func"]
output_ns = [0.0, 0.300]

[[timing.port]]
name       = ["scan_*"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched by location in the flow, after synthesis"
