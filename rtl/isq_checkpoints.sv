// Checkpoint SRAMs and the snapshot buffer that writes a group's branches one a cycle.
module isq_checkpoints
  import isq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  // GROUP FROM RENAME 1
  input  logic                                 load,           // group leaves rename 1 with a branch
  input  logic [SLOTS-1:0]                     branch,
  input  logic [SLOTS-1:0][CKPT_W-1:0]         own_ckpt,
  input  logic [MAP_W-1:0]                     base_map,       // map before the group
  input  logic [8:0]                           base_head,      // free-list head before the group
  input  logic [SLOTS-1:0]                     dst_en,
  input  logic [SLOTS-1:0][3:0]                dst_reg,
  input  logic [SLOTS-1:0][FLAG_GROUPS-1:0]    flag_wr,
  input  logic [SLOTS-1:0][TAG_W-1:0]          dst_tag,
  output logic                                 busy,           // a group with a branch must wait

  // RECOVERY
  input  logic                                 recover,        // registered pin, live or not
  input  logic                                 squash_valid,
  input  logic [CKPT_W-1:0]                    squash_ckpt,
  output logic [MAP_W-1:0]                     restore_map,    // valid in the cycle after the read
  output logic [8:0]                           restore_head,

  input  bist_access_t                         bist,
  output logic [3:0][SRAM_W-1:0]               bist_data
);

  localparam int SNAPSHOT_W = 4 * SRAM_W;
  localparam int ENTRIES_W = ARCH_REGS + FLAG_GROUPS;

  logic [SLOTS-1:0]                     pending;
  logic [SLOTS-1:0][CKPT_W-1:0]         held_ckpt;
  logic [ENTRIES_W-1:0][TAG_W-1:0]      held_map;
  logic [8:0]                           held_head;
  logic [SLOTS-1:0]                     held_dst_en;
  logic [SLOTS-1:0][3:0]                held_dst_reg;
  logic [SLOTS-1:0][FLAG_GROUPS-1:0]    held_flag_wr;
  logic [SLOTS-1:0][TAG_W-1:0]          held_dst_tag;
  logic                                 buffer_clk;

  logic [SLOTS-1:0]                     first;
  logic [SLOTS-1:0]                     upto;
  logic                                 write;
  logic [CKPT_W-1:0]                    write_ckpt;
  logic [ENTRIES_W-1:0][TAG_W-1:0]      snapshot_map;
  logic [8:0]                           snapshot_head;
  logic [SNAPSHOT_W-1:0]                snapshot;
  logic [SNAPSHOT_W-1:0]                read_word;
  logic                                 enable;
  logic [CKPT_W-1:0]                    address;

  // PENDING BRANCHES
  // The first pending branch is written in every cycle. A recovery takes the port and the write waits.
  // The port is taken on the registered recovery pin, before its checkpoint is known to be live, to keep
  // the live lookup off the macro pins. A live recovery then flushes the buffer, since every pending
  // branch is younger than the recovered one.
  always_comb begin
    first = '0;
    upto = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (pending[s]) begin
        first = '0;
        first[s] = 1'b1;
      end
    end
    for (int s = 0; s < SLOTS; s++)
      upto[s] = (first >> s) != '0;
  end

  assign write = pending != '0 && !recover;
  assign busy = (pending & (pending - 4'd1)) != 4'd0 || (pending != '0 && recover);

  always_ff @(posedge clk) begin
    if (reset || squash_valid)
      pending <= '0;
    else if (load)
      pending <= branch;
    else if (write)
      pending <= pending & ~first;
  end

  // BUFFER
  isq_clock_gate u_buffer_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    held_ckpt <= own_ckpt;
    held_map <= base_map;
    held_head <= base_head;
    held_dst_en <= dst_en;
    held_dst_reg <= dst_reg;
    held_flag_wr <= flag_wr;
    held_dst_tag <= dst_tag;
  end

  // SNAPSHOT OF THE FIRST PENDING BRANCH
  // The map and free-list head as they stand after the branch: the base with the writers up to it.
  always_comb begin
    int pops;
    snapshot_map = held_map;
    pops = 0;
    write_ckpt = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (upto[s]) begin
        if (held_dst_en[s])
          snapshot_map[held_dst_reg[s]] = held_dst_tag[s];
        for (int g = 0; g < FLAG_GROUPS; g++) begin
          if (held_flag_wr[s][g])
            snapshot_map[ARCH_REGS + g] = held_dst_tag[s];
        end
        if (held_dst_en[s] || held_flag_wr[s] != '0)
          pops = pops + 1;
      end
      if (first[s])
        write_ckpt = held_ckpt[s];
    end
    snapshot_head = advance(held_head, 3'(pops));
  end

  function automatic logic [8:0] advance(input logic [8:0] pointer, input logic [2:0] count);
    logic [8:0] sum;
    logic       wrap;
    sum = {1'b0, pointer[7:0]} + 9'(count);
    wrap = sum >= 9'(FREE_DEPTH);
    if (wrap)
      sum = sum - 9'(FREE_DEPTH);
    return {pointer[8] ^ wrap, sum[7:0]};
  endfunction

  assign snapshot = {(SNAPSHOT_W - MAP_W - 9)'(0), snapshot_head, snapshot_map};

  // SRAMS
  assign enable = write || recover;
  assign address = recover ? squash_ckpt : write_ckpt;

  for (genvar m = 0; m < 4; m++) begin : g_sram
    isq_sram_sp u_sram (
      .clk       (clk),
      .enable    (enable),
      .write     (write),
      .address   (address),
      .write_data(snapshot[m*SRAM_W +: SRAM_W]),
      .read_data (read_word[m*SRAM_W +: SRAM_W]),
      .bist      (bist)
    );
    assign bist_data[m] = read_word[m*SRAM_W +: SRAM_W];
  end

  assign restore_map = read_word[MAP_W-1:0];
  assign restore_head = read_word[MAP_W +: 9];

endmodule
