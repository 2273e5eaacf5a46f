set quad_mode low
source [file join [file dirname [info script]] lsp_quad_functional.tcl]
