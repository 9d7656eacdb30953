# Picture of the top layout from its DEF: lanes, cells and pins, with the M8 and M9 mesh left out
foreach lef $::env(TOP_LEFS) {
    read_lef $lef
}
read_def $::env(TOP_DEF)

set hidden {}
foreach layer {M6 M7 M8 M9 V5 V6 V7 V8} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.15 {*}$hidden -display_option {Nets/Signal false} $::env(TOP_PNG)
