# Release 1.5's change in gates on release 1.4's base netlist

# Terms read from the base, by the write or read word register's address set
set eco_terms {
    {net csr._0299_ side write addresses {020 02c}}
    {net csr._0086_ side write bit {2 0}}
    {net csr._0303_ side write addresses {004 018 024 engine}}
    {net csr._0120_ side write addresses {000 004 008 00c}}
    {net csr._0304_ side write addresses {000 010 014}}
    {net csr._0113_ side write bit {4 1}}
    {net csr._0351_ side read}
    {net csr._0289_ side read addresses {000}}
}

# Spares taken, each with its second choice, its inputs, its new output net and the pins that net drives
set eco_spares {
    {use spare_csr_0_AND2x2_7 second spare_csr_0_AND3x1_9
     inputs {A csr._0299_ B csr._0086_} output eco_write_020 loads {{csr._0952_ B}}}
    {use spare_csr_0_AO22x1_14 second spare_csr_1_AO22x1_14
     inputs {A1 csr._0303_ A2 csr._0120_ B1 csr._0304_ B2 csr._0113_} output eco_write_004_010_014
     loads {{csr._0958_ B} {csr._0958_ D}}}
    {use spare_csr_1_OR2x2_8 second spare_csr_1_OR3x1_10
     inputs {A csr._0351_ B csr._0289_} output eco_read_id_bit8 loads {{csr._1004_ B}}}
}
