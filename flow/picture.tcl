source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)

# The straps and the metal fill would hide the cells, so the picture leaves them out.
foreach net [[ord::get_db_block] getNets] {
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
}
foreach fill [[ord::get_db_block] getFills] {
    odb::dbFill_destroy $fill
}

save_image -resolution 2.0 $::env(IMAGE)
