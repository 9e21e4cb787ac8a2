# Revision 2 of the top in register terms, for scripts/eco_logic.py
#
# Each line names a register (or port:NAME for a buffered output) and the change of its input:
# 'clear' ANDs it with the term's complement, 'set' ORs the term in. A term is a conjunction of
# register values. The planner finds nets of the routed base that carry each term and writes the
# gates; the equivalence check proves the result against synthesis of the patched RTL.

# ID register 0x5E21_0002. The read data register takes the ID word exactly when a register read
# of word 0 starts: start_read, not is_grid and word 0. Written out in the slave's registers, with
# mapped and writable true for word 0 of a read.
u_ahb.read_data[0] clear !u_ahb.error_second & !u_ahb.reading & u_ahb.bus_ready & u_ahb.bus_sel & u_ahb.bus_transfer & !u_ahb.bus_write & !u_ahb.bus_size[0] & u_ahb.bus_size[1] & !u_ahb.bus_size[2] & !u_ahb.bus_addr[0] & !u_ahb.bus_addr[1] & !u_ahb.bus_addr[2] & !u_ahb.bus_addr[3] & !u_ahb.bus_addr[4] & !u_ahb.bus_addr[5] & !u_ahb.bus_addr[6] & !u_ahb.bus_addr[7] & !u_ahb.bus_addr[8] & !u_ahb.bus_addr[9] & !u_ahb.bus_addr[10] & !u_ahb.bus_addr[11] & !u_ahb.bus_addr[12] & !u_ahb.bus_addr[13] & !u_ahb.in_reset
u_ahb.read_data[1] set !u_ahb.error_second & !u_ahb.reading & u_ahb.bus_ready & u_ahb.bus_sel & u_ahb.bus_transfer & !u_ahb.bus_write & !u_ahb.bus_size[0] & u_ahb.bus_size[1] & !u_ahb.bus_size[2] & !u_ahb.bus_addr[0] & !u_ahb.bus_addr[1] & !u_ahb.bus_addr[2] & !u_ahb.bus_addr[3] & !u_ahb.bus_addr[4] & !u_ahb.bus_addr[5] & !u_ahb.bus_addr[6] & !u_ahb.bus_addr[7] & !u_ahb.bus_addr[8] & !u_ahb.bus_addr[9] & !u_ahb.bus_addr[10] & !u_ahb.bus_addr[11] & !u_ahb.bus_addr[12] & !u_ahb.bus_addr[13] & !u_ahb.in_reset

# IDCODE 0x25E2_1001: the data register captures the IDCODE in Capture-DR (state 4'h6) with
# the IDCODE instruction (4'b0001).
u_tap.dr_shift[28] clear !u_tap.state[3] & u_tap.state[2] & u_tap.state[1] & !u_tap.state[0] & u_tap.instruction[0] & !u_tap.instruction[1] & !u_tap.instruction[2] & !u_tap.instruction[3]
u_tap.dr_shift[29] set !u_tap.state[3] & u_tap.state[2] & u_tap.state[1] & !u_tap.state[0] & u_tap.instruction[0] & !u_tap.instruction[1] & !u_tap.instruction[2] & !u_tap.instruction[3]

# out_valid low while the BIST controller is busy, its first cycle included
port:out_valid clear u_bist.busy_q
