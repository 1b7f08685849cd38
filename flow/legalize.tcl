# a globally placed database on the rows, for the checks that CI runs on it
read_db $::env(PLACED_INPUT)
detailed_placement
check_placement -verbose
write_db $::env(PLACED_OUTPUT)
