# Revision B of pdc_top in spare cells: the revision field of the ID register
#
# ID bit 4 becomes 1. The read snapshot takes access_rdata at every APB access, so bit 4 of
# hold_data gets the term of address 0 ORed in. The decode of address 0 exists in revision A's
# netlist as net _04831_ (found by its function of access_address, which the other ID bits
# use), and hold_data[4] is fed by the buffer rebuffer4001.
#
# Spare point used (row_column, at the corner of the point in um):
#   11_6 (2413, 1399)  the OR of bit 4

set data_bit [net_of {u_apb_regs.u_handshake.hold_data[4]$_DFF_P_} D]

gate spare_11_6_nor2_1_0 Y {u_apb_regs.access_rdata_n[4]} A $data_bit B _04831_
gate spare_11_6_inv_2_0 Y {u_apb_regs.access_rdata[4]} A {u_apb_regs.access_rdata_n[4]}
move_loads $data_bit {u_apb_regs.access_rdata[4]} -only {u_apb_regs.u_handshake.hold_data[4]$_DFF_P_/D}
