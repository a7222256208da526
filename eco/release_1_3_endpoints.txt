# Endpoints that release 1.3's RTL changes: the eight saturating counters' gate enables, the snapshot request and
# the two read data bits of the ID version
changed u_ring_node.u_counters.g_counter[1].u_gate.u_icg/ENA
changed u_ring_node.u_counters.g_counter[2].u_gate.u_icg/ENA
changed u_ring_node.u_counters.g_counter[3].u_gate.u_icg/ENA
changed u_ring_node.u_counters.g_counter[4].u_gate.u_icg/ENA
changed u_ring_node.u_counters.g_counter[5].u_gate.u_icg/ENA
changed u_ring_node.u_counters.g_counter[6].u_gate.u_icg/ENA
changed u_ring_node.u_counters.g_counter[7].u_gate.u_icg/ENA
changed u_ring_node.u_counters.g_counter[8].u_gate.u_icg/ENA
changed u_ring_node.status_dirty$_DFFE_PP_/D
changed u_ring_node.u_regs.ring_out_data[16]$_DFF_P_/D
changed u_ring_node.u_regs.ring_out_data[17]$_DFF_P_/D
