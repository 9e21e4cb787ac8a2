# Trial on revision 4 in register terms, for scripts/eco_logic.py
#
# Each line names a register (or port:NAME for a buffered output) and its change: 'clear' ANDs its
# input with the term's complement, 'set' ORs the term in, and 'new' adds a register loaded with
# the term every cycle. A term is a conjunction of register values, and a term that names an added
# register holds that register alone.

# read_blank is set once the slave's two reset registers both hold the reset
u_ahb.read_blank new u_ahb.reset_seen & u_ahb.in_reset

# every read-data bit loads zero while read_blank is set
u_ahb.read_data[0] clear u_ahb.read_blank
u_ahb.read_data[1] clear u_ahb.read_blank
u_ahb.read_data[2] clear u_ahb.read_blank
u_ahb.read_data[3] clear u_ahb.read_blank
u_ahb.read_data[4] clear u_ahb.read_blank
u_ahb.read_data[5] clear u_ahb.read_blank
u_ahb.read_data[6] clear u_ahb.read_blank
u_ahb.read_data[7] clear u_ahb.read_blank
u_ahb.read_data[8] clear u_ahb.read_blank
u_ahb.read_data[9] clear u_ahb.read_blank
u_ahb.read_data[10] clear u_ahb.read_blank
u_ahb.read_data[11] clear u_ahb.read_blank
u_ahb.read_data[12] clear u_ahb.read_blank
u_ahb.read_data[13] clear u_ahb.read_blank
u_ahb.read_data[14] clear u_ahb.read_blank
u_ahb.read_data[15] clear u_ahb.read_blank
u_ahb.read_data[16] clear u_ahb.read_blank
u_ahb.read_data[17] clear u_ahb.read_blank
u_ahb.read_data[18] clear u_ahb.read_blank
u_ahb.read_data[19] clear u_ahb.read_blank
u_ahb.read_data[20] clear u_ahb.read_blank
u_ahb.read_data[21] clear u_ahb.read_blank
u_ahb.read_data[22] clear u_ahb.read_blank
u_ahb.read_data[23] clear u_ahb.read_blank
u_ahb.read_data[24] clear u_ahb.read_blank
u_ahb.read_data[25] clear u_ahb.read_blank
u_ahb.read_data[26] clear u_ahb.read_blank
u_ahb.read_data[27] clear u_ahb.read_blank
u_ahb.read_data[28] clear u_ahb.read_blank
u_ahb.read_data[29] clear u_ahb.read_blank
u_ahb.read_data[30] clear u_ahb.read_blank
u_ahb.read_data[31] clear u_ahb.read_blank
