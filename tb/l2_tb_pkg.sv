`timescale 1ns / 1ps

package l2_tb_pkg;

  localparam int SETS = 64;
  localparam int WAYS = 8;
  localparam int SECTORS = 4;

  // sector states
  localparam bit [1:0] INVALID = 2'd0;
  localparam bit [1:0] PENDING = 2'd1;
  localparam bit [1:0] CLEAN = 2'd2;
  localparam bit [1:0] DIRTY = 2'd3;

  // miss port kinds
  localparam bit [1:0] KIND_READ = 2'd0;
  localparam bit [1:0] KIND_WRITE = 2'd1;
  localparam bit [1:0] KIND_EVICT = 2'd2;

  // control registers
  localparam bit [11:0] REG_STATUS = 12'h000;
  localparam bit [11:0] REG_CAP = 12'h004;
  localparam bit [11:0] REG_COMMAND = 12'h008;
  localparam bit [11:0] REG_ECC_INJECT = 12'h00C;
  localparam bit [11:0] REG_WIN_BASE = 12'h010;
  localparam bit [11:0] REG_WIN_SIZE = 12'h014;
  localparam bit [11:0] REG_WIN_CTRL = 12'h018;

  typedef struct {
    bit         write;
    bit [39:0]  addr;
    bit [255:0] data;
    bit [31:0]  mask;
    bit [7:0]   id;
  } request_t;

  // addr holds byte address bits 39:5
  typedef struct {
    bit [1:0]   kind;
    bit [34:0]  addr;
    bit [2:0]   way;
    bit [7:0]   id;
    bit [255:0] data;
    bit [31:0]  mask;
    bit         err;
    bit [3:0]   skip;
  } miss_entry_t;

  int unsigned bench_errors;
  int unsigned error_limit = 8;
  bit verbose;

  function automatic void trace(string text);
    if (verbose) $display("%0.3f ns %s", $realtime, text);
  endfunction

  function automatic void bench_error(string text);
    bench_errors++;
    $display("%0.3f ns ERROR %s", $realtime, text);
  endfunction

  // hsiao columns
  typedef bit [7:0] column_table_t [64];

  function automatic column_table_t make_columns();
    column_table_t columns;
    int next;
    next = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value) == 3) begin
        columns[next] = 8'(value);
        next++;
      end
    end
    for (int value = 0; value < 256; value++) begin
      if ($countones(value) == 5 && next < 64) begin
        columns[next] = 8'(value);
        next++;
      end
    end
    return columns;
  endfunction

  column_table_t ecc_columns = make_columns();

  function automatic bit [7:0] ecc_encode(bit [63:0] word);
    bit [7:0] code;
    code = 8'h00;
    for (int i = 0; i < 64; i++) begin
      if (word[i]) code ^= ecc_columns[i];
    end
    return code;
  endfunction

  // returns 0 for a clean word, 1 for a corrected one, 2 for an uncorrectable one
  function automatic int ecc_decode(bit [63:0] word, bit [7:0] code, output bit [63:0] fixed);
    bit [7:0] syndrome;
    syndrome = code ^ ecc_encode(word);
    fixed = word;
    if (syndrome == 8'h00) return 0;
    for (int i = 0; i < 64; i++) begin
      if (syndrome == ecc_columns[i]) begin
        fixed[i] = ~fixed[i];
        return 1;
      end
    end
    for (int k = 0; k < 8; k++) begin
      if (syndrome == 8'(1 << k)) return 1;
    end
    return 2;
  endfunction

  function automatic bit [31:0] ecc_encode_sector(bit [255:0] data);
    bit [31:0] check;
    for (int j = 0; j < 4; j++) check[8*j +: 8] = ecc_encode(data[64*j +: 64]);
    return check;
  endfunction

  function automatic bit [7:0] line_hash(bit [39:0] addr);
    bit [32:0] line;
    line = addr[39:7];
    return line[7:0] ^ line[15:8] ^ line[23:16] ^ line[31:24] ^ {7'b0, line[32]};
  endfunction

  // memory content of a sector never written, a mix of its address
  function automatic bit [255:0] initial_sector(bit [34:0] sector);
    bit [63:0] state;
    bit [63:0] mixed;
    bit [255:0] value;
    state = {29'b0, sector};
    for (int k = 0; k < 4; k++) begin
      state += 64'h9E3779B97F4A7C15;
      mixed = (state ^ (state >> 30)) * 64'hBF58476D1CE4E5B9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94D049BB133111EB;
      value[64*k +: 64] = mixed ^ (mixed >> 31);
    end
    return value;
  endfunction

  function automatic bit [255:0] merge_bytes(bit [255:0] old_data, bit [255:0] new_data, bit [31:0] mask);
    bit [255:0] merged;
    merged = old_data;
    for (int b = 0; b < 32; b++) begin
      if (mask[b]) merged[8*b +: 8] = new_data[8*b +: 8];
    end
    return merged;
  endfunction

  function automatic bit [3:0] covered_words(bit [31:0] mask);
    bit [3:0] words;
    for (int j = 0; j < 4; j++) words[j] = &mask[8*j +: 8];
    return words;
  endfunction

  function automatic bit [255:0] random_sector();
    bit [255:0] value;
    for (int k = 0; k < 8; k++) value[32*k +: 32] = $urandom;
    return value;
  endfunction

  function automatic bit [39:0] sector_address(bit [26:0] tag, bit [5:0] set, bit [1:0] sector);
    return {tag, set, sector, 5'b0};
  endfunction

  `include "l2_ref_model.svh"
  `include "xbar_driver.svh"
  `include "xbar_monitor.svh"
  `include "miss_controller.svh"
  `include "axil_master.svh"
  `include "l2_tests.svh"

endpackage
