set top_mode high
source [file join [file dirname [info script]] lsp_top_functional.tcl]
