# Revision B of pdc_top in spare cells: the revision field of the ID register
#
# ID bit 4 becomes 1. The read snapshot takes access_rdata at every APB access, so bit 4 of
# hold_data gets the decode of address 0 ORed in, ahead of the buffer rebuffer4001 that feeds the
# register. Revision A's netlist decodes parts of the address: net _00751_ is 1 when any of
# access_address[9:4] is 1, and net _04798_ when any of access_address[3:0] is (found by their
# function). Both run on Metal1 to Metal3 only, where the full decode of address 0 (_04831_) and
# the register's data net reach Metal5, so the patch taps these and keeps Via4 and Metal5 as drawn.
#
# Spare point used (row_column, at the corner of the point in um):
#   11_6 (2413, 1399)  the decode of address 0 and the OR of bit 4

set data_bit [net_of rebuffer4001 A]

gate spare_11_6_nor2_1_0 Y {u_apb_regs.address_zero} A _00751_ B _04798_
gate spare_11_6_nor2_1_1 Y {u_apb_regs.access_rdata_n[4]} A $data_bit B {u_apb_regs.address_zero}
gate spare_11_6_inv_2_0 Y {u_apb_regs.access_rdata[4]} A {u_apb_regs.access_rdata_n[4]}
move_loads $data_bit {u_apb_regs.access_rdata[4]} -only {rebuffer4001/A}
