module issue_arbiter (
  // shared conditions
  input  logic tag_busy,
  input  logic rsp_credit,
  input  logic miss_credit1,
  input  logic miss_credit2,
  input  logic wb_credit,
  input  logic replay_credit,

  // candidates
  input  logic evict_valid,
  input  logic fill_valid,
  input  logic wb_valid,
  input  logic replay_valid,
  input  logic replay_ready,
  input  logic replay_in_flight,
  input  logic replay_partial,
  input  logic replay_hold,
  input  logic walk_want,
  input  logic queue_valid,
  input  logic queue_partial,
  input  logic queue_hold,

  // source selects, final only with the matching issue
  output logic select_fill,
  output logic select_replay,
  output logic select_walk,
  output logic select_request,

  // issued operation
  output logic issue_evict,
  output logic issue_fill,
  output logic issue_wb,
  output logic issue_replay,
  output logic issue_walk,
  output logic issue_request
);

  logic evict_go;
  logic fill_go;
  logic replay_pick;
  logic replay_go;
  logic request_go;
  logic select_queue;

  // sources in priority order
  // a ready replay head takes the slot even while it is held or short of
  // credit, so walker slots and new requests wait behind it. That keeps the
  // selects free of the hold compares and credits.
  assign evict_go = evict_valid & miss_credit1;
  assign fill_go = fill_valid & rsp_credit;
  assign replay_pick = replay_valid & replay_ready & ~replay_in_flight;

  assign select_fill = fill_go & ~evict_go;
  assign select_replay = replay_pick & ~wb_valid & ~fill_go & ~evict_go;
  assign select_queue = ~replay_pick & ~wb_valid & ~fill_go & ~evict_go;
  assign select_walk = select_queue & walk_want;
  assign select_request = select_queue & ~walk_want;

  // conditions of the selected source
  assign replay_go = ~tag_busy & miss_credit2 & (wb_credit | ~replay_partial) & ~replay_hold;
  assign request_go = queue_valid & ~tag_busy & rsp_credit & miss_credit2 & replay_credit & (wb_credit | ~queue_partial) & ~queue_hold;

  assign issue_evict = evict_go;
  assign issue_fill = select_fill;
  assign issue_wb = wb_valid & ~fill_go & ~evict_go;
  assign issue_replay = select_replay & replay_go;
  assign issue_walk = select_walk;
  assign issue_request = select_request & request_go;

endmodule
