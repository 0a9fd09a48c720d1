// Reset synchronizers and reset stages start released, so that the reset that follows reaches every flip-flop as a falling edge.
module stq_powerup_reset_edge;

  // The simulator acts on an asynchronous reset at its falling edge only. A synchronizer that powers up low
  // gives its domain no such edge, and a flip-flop whose clock is gated off during reset then keeps its
  // power-up value, which the level-sensitive reset of the cell would clear. The testbench lowers rst_n and
  // hresetn 1 ps after time zero, so the stages are raised before that. The power-up value is printed first,
  // so that the runs show that their start states differ.
  initial begin
    #0.0005;
    $display("power-up %m %b", stq_reset_sync.stage);
    stq_reset_sync.stage = 2'b11;
  end

endmodule

// The pipelined reset stages behind the core synchronizer need the same, or a region whose stage powers up
// low never sees its reset fall.
module stq_powerup_stage_edge;

  initial begin
    #0.0005;
    $display("power-up %m %b", stq_reset_stage.stage);
    stq_reset_stage.stage = 1'b1;
  end

endmodule

bind stq_reset_sync stq_powerup_reset_edge u_powerup_reset_edge ();
bind stq_reset_stage stq_powerup_stage_edge u_powerup_stage_edge ();
