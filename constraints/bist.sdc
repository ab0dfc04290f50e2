# Memory BIST mode: the functional clocks, with test_bist_en already taken as asynchronous there
source [file join [file dirname [file normalize [info script]]] func.sdc]
