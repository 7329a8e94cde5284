# ==============================================================================
# pontoon_cie.toml    Sign-off configuration of the implementation
# ==============================================================================

include = "signoff/pontoon_cie.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/pontoon_cie.v"
def   = "build/flow/orfs/results/asap7/pontoon_cie/base/6_final.def"
gds   = "build/flow/orfs/results/asap7/pontoon_cie/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first global placement"
