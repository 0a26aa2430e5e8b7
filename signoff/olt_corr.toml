# ============================================================================
# olt_corr.toml : sign-off of the correlator partition
# ============================================================================

include = "signoff/olt_corr.limits.toml"
design  = "designs/olt_corr.json"

# The routed layout is the ECO variant; the ECO reads the base variant's
# parasitics with -D variant=base
[vars]
variant = "eco"

[files]
synth = "build/flow/olt_corr/results/ihp-sg13g2/olt_corr/base/1_2_yosys.v"
odb   = "build/flow/olt_corr/results/ihp-sg13g2/olt_corr/$variant/6_final.odb"
gds   = "build/flow/olt_corr/results/ihp-sg13g2/olt_corr/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/olt_corr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/olt_corr_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The bench runs the partition where it stands in the top, with the SRAMs.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Port budgets, one set for all four instances
# ----------------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name     = ["smp_*", "cmd_*"]
input_ns = [0.3, 3.0]

[[timing.port]]
name     = ["rst_n"]
modes    = ["func"]
input_ns = [0.3, 3.0]

[[timing.port]]
name      = ["dmp_*"]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["shift"]
input_ns  = [0.0, 13.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 13.0]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after placement; the RTL ties scan_out low"
