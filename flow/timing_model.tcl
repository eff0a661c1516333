set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
source [file join [file dirname [info script]] read_layout.tcl]

# The SDC has no drivers: the model writer would count the clock port's
# driver into every arc, and the chip's own drivers act through the model's
# tables.
read_routed_block $platform $corner $::env(LAYOUT_DEF) $::env(SPEF) $::env(SDC)

# Layout tool's own settings
if {[info exists ::env(MODEL_SETTINGS)] && $::env(MODEL_SETTINGS) ne ""} {
  source $::env(MODEL_SETTINGS)
}

report_worst_slack -max
report_worst_slack -min
set top $::env(DESIGN_TOP)
write_timing_model -library_name ${top}_[string tolower $corner] -cell_name $top $::env(MODEL)
