# The SoC reaches the top from above through its M9 straps, so no layer of its abstract is left open.
set abstract_open_layers {}
source [file join [file dirname [info script]] abstract.tcl]
