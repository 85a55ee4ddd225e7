# Wire model of the layout flow
#
# Estimates foretell the sign-off extraction: the router's estimator takes the kit's own extraction rules
# (WIRE_RULES_FILE), the file that sign-off extracts with, for the resistance and capacitance of each
# layer at the spacings that the placement gives. The platform's per-layer values, a fit to other designs,
# read the clock nets of release 1.2 up to 1.6 times low. The cuts take the kit's technology values
# (20 ohm for Via1 to Via4), as sign-off's extraction does, in place of the platform's 2 ohm.
source $::env(PLATFORM_DIR)/setRC.tcl
foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance 2.0E-02
}
set_extraction_rules_file -flow $::env(WIRE_RULES_FILE)
