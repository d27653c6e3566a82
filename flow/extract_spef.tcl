# Extraction alters the wires of the database it runs on and drops the
# router's patches, so the ECO stage runs it here, in a session of its own,
# on a copy of its database.
#
# Sign-off takes the kit's rules as nominal and times slow with their
# capacitance times 1.12 and fast with 0.88. With EXTRACT_FACTOR set, the
# ground and coupling capacitance are scaled by it, so that the ECO's
# repair sees each corner's wires as sign-off does (on route-o, nominal
# wires hid 8 slews of 2.508 to 2.517 ns against 2.507 at slow). One
# factor a session: a second adjust_rc in the same session did not give
# the product of the two.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
if {[info exists ::env(EXTRACT_FACTOR)]} {
  adjust_rc -cc_factor $::env(EXTRACT_FACTOR) -gndc_factor $::env(EXTRACT_FACTOR)
}
write_spef $::env(EXTRACT_SPEF)
