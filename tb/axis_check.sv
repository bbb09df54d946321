`timescale 1ns/1ps

module axis_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tvalid,
  input  logic         tready,
  input  logic [255:0] tdata,
  input  logic         tlast,
  input  logic [7:0]   tid,
  input  logic [15:0]  tuser,
  input  logic [4:0]   tdest
);

  logic [285:0] payload;

  assign payload = {tdata, tlast, tid, tuser, tdest};

  // NO TRANSFER IN RESET
  no_transfer_in_reset : assert property (@(posedge clk) !rst_n |-> !(tvalid && tready))
    else $error("%m: transfer accepted while rst_n is low");

  // HOLD UNTIL ACCEPTED
  hold_until_ready : assert property (@(posedge clk) disable iff (!rst_n)
      tvalid && !tready |=> tvalid && $stable(payload))
    else $error("%m: TVALID fell or the payload changed before TREADY");

endmodule
