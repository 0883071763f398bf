// Bad case for the four-state check: the ring tag inputs left floating, which every stop forwards to ring*_out_tag
module four_state_floating_tag;
  initial force r2m_four_state.ring_in_tag = 'z;
endmodule
