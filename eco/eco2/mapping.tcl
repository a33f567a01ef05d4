# ECO 2: STATUS[17] retry_stall, built from spare cells of the routed 2.0 top
#
# The bit is a register on the ungated clk_core beside the retry merge:
#   retry_stall <= !core_rst && (retry_stall || (sched_retry_valid && !sched_retry_ready))
# The spare flop (SDFHx1) has only QN, so it holds retry_stall and puts out
# its complement, and its next state is one AOI21 on nets that 2.0 already has:
#   D = !((QN && form) || core_rst), form = !sched_retry_valid || sched_retry_ready
# The read side widens read_value[17] in front of the AO32 that loads
# s_axi_rdata[17]. In 2.0 that AO32 takes the load enable (read_accept) and
# _07261_, which is !hist_complete && read_value[17]; the STATUS word reads 0
# in bit 17 there, so ORing in !hist_complete && word == STATUS &&
# retry_stall gives exactly the 2.1 next state:
#   status_bit = (!hist_complete && status_word && retry_stall) || _07261_
# One inverter makes retry_stall from QN.
set eco_name eco2

# The old wires of core_rst and read_value reach M5, so M1 to M5 and their
# vias change whatever the new routes take. Routing stays below M6 so that
# no further mask changes.
set eco_signal_layers M2-M5

# Existing nets of the routed 2.0 top, by name, with the function the
# mapping takes from them. Each was identified by evaluating its cone in the
# routed netlist; the equivalence check of the ECO top proves the whole.
# form is taken behind the hold buffer that 2.0 put on it: straight from
# the OR gate, the path from the sched_retry_ready port to the new flop
# missed hold by 11.7 ps at the fast corner (flow constraints).
set eco_nets {
  form              net9857  "!sched_retry_valid || sched_retry_ready, behind hold14641 and rebuffer9861"
  core_rst          net9847  "u_core_reset.rst (buffered)"
  not_hist_complete net10881 "!(hist_request && hist_ack)"
  status_word       net10885 "s_axi_araddr[5:2] == 2 (STATUS)"
  read_value        _07261_  "!hist_complete && read_value[17], the B2 input of _15753_"
  scan_in           _02628_  "scan input of u_retry_merge.sched_retry_valid, QN of sched_retry_device[3]"
  scan_enable       net12258 "scan enable of the retry merge's flops"
}

# Kinds are those of the spare names (spareNNN_KIND_i).
# The spare flop: the nearest spare SDFHx1 to the anchor register whose
# clock pin is on the anchor's clock tree (the ungated clk_core), so that the
# clock pin stays where it is.
set eco_flop {
  role retry_stall
  kind SDFH
  anchor {u_retry_merge.sched_retry_valid$_SDFFE_PP0P_}
  pins {D stall_next QN retry_stall_n}
}

# Gates in the order they are picked: each takes the nearest unused spare of
# its kind to the pins it joins. A pin on "@name" joins the existing net of
# eco_nets; any other name is a net of the ECO.
set eco_gates {
  stall_next   AOI21 {A1 retry_stall_n A2 @form B @core_rst Y stall_next}
  status_bit   AO32  {A1 @not_hist_complete A2 @status_word A3 retry_stall B1 @read_value B2 @read_value Y status_bit}
  stall_out    INV   {A retry_stall_n Y retry_stall}
}

# Existing pins that move to a net of the ECO
set eco_moves {
  _15753_ B2 status_bit
}

# Scan: the flop joins its anchor's chain just ahead of the anchor, so the
# chain grows by one flop and one inversion.
set eco_scan {
  SI @scan_in
  SE @scan_enable
  next {u_retry_merge.sched_retry_valid$_SDFFE_PP0P_}
}
