# the preset and clear arcs left untimed, as in the mode constraints, so that
# no reset path reaches a synchronizer
set sta_preset_clear_arcs_enabled 0
puts "case: preset and clear arcs untimed"
