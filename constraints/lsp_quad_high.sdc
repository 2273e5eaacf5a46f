set quad_mode high
source [file join [file dirname [info script]] lsp_quad_functional.tcl]
