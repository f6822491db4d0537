// Recovery squash decision for one waiting uop.
module isq_squash_check
  import isq_pkg::*;
(
  input  logic [CKPT_W-1:0] ckpt,
  input  logic              nonspec,
  input  logic [CKPT_W-1:0] ckpt_head,
  input  logic              squash_valid,
  input  logic [CKPT_W-1:0] squash_distance,   // squash_ckpt - ckpt_head
  output logic              squashed
);

  logic [CKPT_W-1:0] distance;

  // DISTANCE FROM THE OLDEST LIVE CHECKPOINT
  assign distance = ckpt - ckpt_head;

  assign squashed = squash_valid & ~nonspec & (distance >= squash_distance);

endmodule
