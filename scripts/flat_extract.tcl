# Parasitics of one level's final layout at one corner, for flat timing

set corner $::env(FLAT_CORNER)
set platform $::env(PLATFORM_DIR)
foreach file [concat $::env(FLAT_LEFS) $::env(FLAT_DEF) $platform/setRC.tcl $platform/rcx_patterns.rules] {
    if {![file readable $file]} {
        puts "flat extract $corner failed: missing $file"
        exit 1
    }
}

# Layout
foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
}
read_def $::env(FLAT_DEF)

# Via resistance
# The technology LEF has none. The platform's wire settings give it in kilo-ohms a cut, and the
# extractor reads ohms from the layer, so the values are set on the layers directly.
set vias 0
set settings [open $platform/setRC.tcl]
foreach line [split [read $settings] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
        incr vias
    }
}
close $settings
if {$vias == 0} {
    puts "flat extract $corner failed: no via resistance in $platform/setRC.tcl"
    exit 1
}

# Extraction
# The platform's rules hold a single process model (index 0), which every corner takes.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLAT_SPEF)
puts "flat extract $corner: [llength [[ord::get_db_block] getNets]] nets, $vias via layers, [file size $::env(FLAT_SPEF)] bytes"
