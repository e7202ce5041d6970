# Wiring check of the layout tool

# Count opens, dead ends, rings and joints of the regular nets by metal alone
set ::wiring_faults [check_wiring -verbose]
