# ECO netlist change of the layout tool

# The routed database takes on the new netlist, repairs the new cells and
# routes them globally; detailed routing follows in the flow script.
update_layout -sdc $eco_sdc \
    -extract_args [list -ext_model_file $rcx_rules] \
    -setup_margin $eco_setup_margin \
    $eco_netlist
