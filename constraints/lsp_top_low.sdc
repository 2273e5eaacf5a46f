set top_mode low
source [file join [file dirname [info script]] lsp_top_functional.tcl]
