bind kampar_engine_build : kampar_engine_free_slot_miter.u_reference kampar_engine_build_checks #(.Assume(1'b1)) u_checks (
  .*,
  .idle(state == BuildIdle),
  .draining(state == BuildDrain),
  .valid_1(u_divider.valid_1),
  .index_1(u_divider.index_1),
  .valid_2(u_divider.valid_2),
  .index_2(u_divider.index_2),
  .valid_3(u_divider.valid_3)
);
