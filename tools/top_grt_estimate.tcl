# Estimates after the top's global route, with the place-and-route program's
# own command: from the extraction rules of the platform, so that they
# foretell the extraction of the routed layout. With the clock wires at M5's
# values, the global routes of the east column's clock nets read its
# registers 103 ps later than extraction does, and the hold repair after the
# global route padded 27,809 ends with 27,256 buffers for skew that the
# routed layout does not have (top_route_07). With the rules, every region
# came within 24 ps of extraction.
set_extraction_rules_file $::env(RCX_RULES)
