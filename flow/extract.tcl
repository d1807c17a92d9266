# Parakeet extraction of a routed database
source flow/common.tcl
read_views
read_db $::env(IN_ODB)

# Extract in a session of its own
# Extraction drops the router's patches from the database in memory, so a session that goes
# on to write the layout must not extract. Run 19's ECO lost 292,000 patches that way, and
# sign-off's routing check then found thousands of corner-spacing misses.
extract_spef $::env(SPEF)
