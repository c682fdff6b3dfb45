instance	pin	old_net	new_net
_059453_	C	_019409_	spare_tie_net_ring_0
spare_ring_11	A1	spare_tie_net_ring_1	_019409_
spare_ring_11	A2	spare_tie_net_ring_1	_010113_
spare_ring_11	A3	spare_tie_net_ring_1	_007349_
spare_ring_11	Y	-	metal_net_held_waits
_059455_	A	_019409_	metal_net_held_waits
spare_ring_12	A	spare_tie_net_ring_0	_033218_
spare_ring_12	B	spare_tie_net_ring_0	_019775_
spare_ring_12	Y	-	metal_net_own_transfer_d
u_ring.own_transfer$_DFF_P_	D	_019776_	metal_net_own_transfer_d
_073311_	A2	_019135_	_019407_
spare_ring_17	A	spare_tie_net_ring_0	_019889_
spare_ring_17	Y	-	metal_net_not_id
_059584_	A3	_019905_	metal_net_not_id
spare_ring_9	A1	spare_tie_net_ring_0	_019134_
spare_ring_9	A2	spare_tie_net_ring_0	_019783_
spare_ring_9	B	spare_tie_net_ring_0	_019889_
spare_ring_9	Y	-	metal_net_bit1_off
_059591_	E	_019907_	metal_net_bit1_off
