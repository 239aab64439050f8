read_db $::env(PICTURE_DATABASE)
set view [file join [file dirname [file normalize [info script]]] layout_picture_eco_view.tcl]
gui::show "source $view" false
