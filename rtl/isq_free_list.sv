// Free list of 224 tags in four banks of 56, popped at the head by rename and pushed at the tail by retire.
module isq_free_list
  import isq_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,

  // POP
  input  logic [2:0]                          pop_count,
  output logic [SLOTS-1:0][TAG_W-1:0]         head_tags,      // entries head to head + 3
  output logic [8:0]                          head,           // phase and index
  output logic [7:0]                          free_count,

  // PUSH
  input  logic [RETIRE_PORTS-1:0]             push_valid,
  input  logic [RETIRE_PORTS-1:0][TAG_W-1:0]  push_tag,

  // RESTORE
  input  logic                                restore,
  input  logic [8:0]                          restore_head
);

  localparam int BANKS = 4;
  localparam int ROWS = FREE_DEPTH / BANKS;

  logic [BANKS-1:0][ROWS-1:0][TAG_W-1:0] bank;
  logic [8:0]                            tail;
  logic [8:0]                            head_next;
  logic [8:0]                            tail_next;
  logic [2:0]                            push_count;
  logic [BANKS-1:0][TAG_W-1:0]           bank_out;
  logic [BANKS-1:0][5:0]                 read_row;
  logic [BANKS-1:0][5:0]                 write_row;
  logic [BANKS-1:0]                      write_enable;
  logic [BANKS-1:0][TAG_W-1:0]           write_tag;
  logic [RETIRE_PORTS-1:0][TAG_W-1:0]    packed_tag;
  logic [8:0]                            tail_ahead;
  logic [7:0]                            restore_count;

  // POINTER ARITHMETIC
  // A pointer is a phase bit over an index of 0 to 223, so a full list and an empty list differ.
  function automatic logic [8:0] advance(input logic [8:0] pointer, input logic [2:0] count);
    logic [8:0] sum;
    logic       wrap;
    sum = {1'b0, pointer[7:0]} + 9'(count);
    wrap = sum >= 9'(FREE_DEPTH);
    if (wrap)
      sum = sum - 9'(FREE_DEPTH);
    return {pointer[8] ^ wrap, sum[7:0]};
  endfunction

  function automatic logic [5:0] next_row(input logic [5:0] row);
    return (row == 6'(ROWS - 1)) ? 6'd0 : row + 6'd1;
  endfunction

  // READ FOUR AT THE HEAD
  // Entry e sits in bank e mod 4 at row e / 4. Banks below the head bank hold the entries of the next row.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_row[b] = (2'(b) < head[1:0]) ? next_row(head[7:2]) : head[7:2];
      bank_out[b] = bank[b][read_row[b]];
    end
    for (int k = 0; k < SLOTS; k++)
      head_tags[k] = bank_out[2'(head[1:0] + 2'(k))];
  end

  // PACK RETIRE PORTS
  always_comb begin
    int position;
    packed_tag = '0;
    position = 0;
    for (int j = 0; j < RETIRE_PORTS; j++) begin
      if (push_valid[j]) begin
        packed_tag[position] = push_tag[j];
        position = position + 1;
      end
    end
    push_count = 3'(position);
  end

  // WRITE AT THE TAIL
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [1:0] offset;
      offset = 2'(b) - tail[1:0];
      write_row[b] = (2'(b) < tail[1:0]) ? next_row(tail[7:2]) : tail[7:2];
      write_enable[b] = 3'(offset) < push_count;
      write_tag[b] = packed_tag[offset];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int r = 0; r < ROWS; r++) begin
        if (reset)
          bank[b][r] <= TAG_W'(ARCH_REGS + BANKS * r + b);
        else if (write_enable[b] && write_row[b] == 6'(r))
          bank[b][r] <= write_tag[b];
      end
    end
  end

  // POINTERS AND COUNT
  // On a restore the count runs from the restored head to the new tail. The tail side is summed first,
  // so the late head from the checkpoint SRAM passes one subtractor.
  assign tail_ahead = {1'b0, tail[7:0]} + 9'(push_count);
  assign restore_count = 8'(((tail[8] != restore_head[8]) ? tail_ahead + 9'(FREE_DEPTH) : tail_ahead) - {1'b0, restore_head[7:0]});

  assign head_next = restore ? restore_head : advance(head, pop_count);
  assign tail_next = advance(tail, push_count);

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= 9'd0;
      tail <= 9'h100;
      free_count <= 8'(FREE_DEPTH);
    end else begin
      head <= head_next;
      tail <= tail_next;
      if (restore)
        free_count <= restore_count;
      else
        free_count <= free_count - 8'(pop_count) + 8'(push_count);
    end
  end

  // CHECKS
  // The reset synchronizer powers up at random and may hold reset low for the first edges, so the checks
  // wait for an edge in reset. Only an assertion sets the flag, which leaves synthesis nothing to build.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      assert (1'b1) reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (9'(free_count) + 9'(push_count) <= 9'(FREE_DEPTH) + 9'(pop_count))
        else $error("free list overflow: %0d free, %0d pushed", free_count, push_count);
      assert (restore || 8'(pop_count) <= free_count)
        else $error("free list underflow: %0d free, %0d popped", free_count, pop_count);
    end
  end

endmodule
