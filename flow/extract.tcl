read_db $::env(VIEWS_DB)

# nominal extraction with the kit's reference rules, the typical corner's
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_TYP)

# the rules are nominal only, so the slow and fast corners scale every
# capacitance by the spread of the kit's maximum and minimum rule sets; the
# resistances stay nominal
set in [open $::env(SPEF_TYP)]
set nominal [read $in]
close $in
if {![regexp -line {^\*C_UNIT 1 PF$} $nominal]} {
  error "no capacitance unit of 1 PF in $::env(SPEF_TYP)"
}
foreach {file scale} [list $::env(SPEF_SLOW) $::env(RC_MAX_SCALE) $::env(SPEF_FAST) $::env(RC_MIN_SCALE)] {
  regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" scaled
  set out [open $file w]
  puts -nonewline $out $scaled
  close $out
}
