source $::env(PLATFORM_DIR)/setRC.tcl

# METAL5 PER CORNER
# The platform prices Metal5 at 0.086 fF/um, but in this bank it runs between the grid's straps and the
# feedthroughs over the SRAM rows, and the kit's extraction of the routed bank gives 0.196 fF/um at the slow
# corner and 0.154 at the fast one (median of the nets routed mostly on Metal5). The other layers extract at or
# below the platform's values and keep them.
set_layer_rc -corner slow -layer Metal5 -resistance 6.84051E-04 -capacitance 1.96E-04
set_layer_rc -corner fast -layer Metal5 -resistance 6.84051E-04 -capacitance 1.54E-04
