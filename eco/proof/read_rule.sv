// checkers of the read_rule unit, whose proof_rule and proof_lemma_* nets miter.py asserts after the first reset

// the rule at tag_pipe's D outputs
module proof_read_at_d (
  input logic d_valid,
  input logic d_access,
  input logic d_access_write,
  input logic d_rsp,
  input logic d_rsp_data,
  input logic d_fill,
  input logic d_merge,
  input logic d_evict
);

  logic takes_read;
  (* keep *) logic proof_rule;

  assign takes_read = d_valid & (d_merge | d_evict | (d_rsp & d_rsp_data & ~d_fill));
  assign proof_rule = ~takes_read | (d_access & ~d_access_write);

endmodule

// A bind cannot pass a type that is local to its target, so the entry of req_queue and replay_buffer is
// declared again here. Each lemma also compares its head with the target's own head_partial and head_mask,
// which fails the proof if the two layouts part.
package proof_entry_pkg;

  typedef struct packed {
    logic         write;
    logic         partial;
    logic [39:5]  addr;
    logic [255:0] data;
    logic [31:0]  mask;
    logic [7:0]   id;
  } entry_t;

endpackage

// no live entry is a partial write with a full mask
module proof_partial_entries #(
  parameter int DEPTH = 1
) (
  input  proof_entry_pkg::entry_t entry [DEPTH],
  input  logic [DEPTH-1:0]        live,
  input  proof_entry_pkg::entry_t head,
  input  logic                    head_live,
  input  logic                    head_partial,
  input  logic [31:0]             head_mask,
  output logic                    holds
);

  logic layout_holds;

  assign layout_holds = (head.partial == head_partial) & (head.mask == head_mask);

  always_comb begin
    holds = layout_holds & (~head_live | ~head.partial | ~&head.mask);
    for (int i = 0; i < DEPTH; i++) begin
      holds = holds & (~live[i] | ~entry[i].partial | ~&entry[i].mask);
    end
  end

endmodule

module proof_req_queue_lemmas #(
  parameter int STORE_DEPTH = 1,
  parameter int POINTER_BITS = 1,
  parameter int COUNT_BITS = 1
) (
  input proof_entry_pkg::entry_t head,
  input proof_entry_pkg::entry_t store [STORE_DEPTH],
  input logic                    head_valid,
  input logic                    head_partial,
  input logic [31:0]             head_mask,
  input logic [POINTER_BITS-1:0] read_pointer,
  input logic [POINTER_BITS-1:0] write_pointer,
  input logic [COUNT_BITS-1:0]   stored
);

  logic [STORE_DEPTH-1:0] live;
  (* keep *) logic        proof_lemma_pointers;
  (* keep *) logic        proof_lemma_entries;

  // entry i is live when it lies fewer than stored places past the read pointer
  always_comb begin
    for (int i = 0; i < STORE_DEPTH; i++) begin
      live[i] = ((i + STORE_DEPTH - int'(read_pointer)) % STORE_DEPTH) < int'(stored);
    end
  end

  assign proof_lemma_pointers = (int'(read_pointer) < STORE_DEPTH) & (int'(write_pointer) < STORE_DEPTH)
                                & (int'(stored) <= STORE_DEPTH)
                                & (int'(write_pointer) == (int'(read_pointer) + int'(stored)) % STORE_DEPTH);

  proof_partial_entries #(
    .DEPTH (STORE_DEPTH)
  ) u_entries (
    .entry        (store),
    .live         (live),
    .head         (head),
    .head_live    (head_valid),
    .head_partial (head_partial),
    .head_mask    (head_mask),
    .holds        (proof_lemma_entries)
  );

endmodule

module proof_replay_lemmas (
  input proof_entry_pkg::entry_t entry [4],
  input proof_entry_pkg::entry_t head,
  input logic [3:0]              valid,
  input logic [3:0]              head_onehot,
  input logic                    head_valid,
  input logic                    head_partial,
  input logic [31:0]             head_mask
);

  (* keep *) logic proof_lemma_head;
  (* keep *) logic proof_lemma_entries;

  // the head is an OR of the entries it selects, and two masks with holes can OR to a full one
  assign proof_lemma_head = (head_onehot != 4'd0) & ((head_onehot & (head_onehot - 4'd1)) == 4'd0);

  proof_partial_entries #(
    .DEPTH (4)
  ) u_entries (
    .entry        (entry),
    .live         (valid),
    .head         (head),
    .head_live    (head_valid),
    .head_partial (head_partial),
    .head_mask    (head_mask),
    .holds        (proof_lemma_entries)
  );

endmodule

bind tag_pipe proof_read_at_d u_proof_read_at_d (.*);

bind req_queue proof_req_queue_lemmas #(
  .STORE_DEPTH  (StoreDepth),
  .POINTER_BITS (PointerBits),
  .COUNT_BITS   (CountBits)
) u_proof_lemmas (.*);

bind replay_buffer proof_replay_lemmas u_proof_lemmas (.*);
