source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(IMAGE_ODB)
gui::show "source [file join [file dirname [info script]] image_view.tcl]" false
