# AFTER GLOBAL PLACEMENT
# Clock sources beside their pins, then the spare cell groups in the regions
# of their units; the detailed placement legalizes both.
source [file join [file dirname [info script]] clock_sources.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
