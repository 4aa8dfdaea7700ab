# Layout picture: openroad -no_init -exit layout_picture.tcl with DB
# (database) and OUT (PNG) in the environment, and MARK (instance names) to mark.
read_db $::env(DB)

# The view needs the GUI's renderer, which runs offscreen here.
gui::show "source [file join [file dirname [info script]] view.tcl]" false
