# ============================================================================
# release_3v1.mk  Settings of release 3.1, the staging-slot repair
# ============================================================================
# Release 3.1 is release 3.0's flow, outline and settings on the repaired
# sources. Only the build folder and the design file differ.
BUILD := $(BUILD_3V1)

# ----------------------------------------------------------------------------
# Function and netlist
# ----------------------------------------------------------------------------
# Release 2.1's sources with the staging-slot repair, as make repair-source
# writes them, synthesized with the grade's settings.
DESIGN_JSON := $(REPAIR_DESIGN)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
SIGNOFF_CONFIG := moura_pse_3v1
