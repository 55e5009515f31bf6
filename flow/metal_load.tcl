# LAYOUT
foreach lef $::env(METAL_LEFS) { read_lef $lef }
read_def $::env(METAL_DEF)

# CHECKS
set antennas [check_antennas]
puts "metal ECO: antenna check returned $antennas"
if {$antennas != 0} { error "metal ECO: $antennas antenna violations" }
check_placement
write_db $::env(METAL_OUTPUT)
