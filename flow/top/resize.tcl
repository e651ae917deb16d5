# ===========================================================================
# resize.tcl : scan enable free for buffering and repair
# ===========================================================================

# The functional constraints hold scan_en at 0, and the resizer leaves a
# constant net alone, so the enable of some 3,500 scan flops would stay one
# unbuffered net. It is freed for this stage, which also lets repair see the
# shift paths at the functional period; the saved constraints keep it at 0.
unset_case_analysis [get_ports scan_en]

# The test clock muxes stay as drawn: a clone would split the ADC or AXI
# clock between two drivers.
set clock_muxes [get_cells -hierarchical *_clock_mux/u_mux]
if {[llength $clock_muxes] != 2} {
  error "resize.tcl: found [llength $clock_muxes] test clock muxes, not 2"
}
set_dont_touch $clock_muxes
