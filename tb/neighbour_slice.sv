`timescale 1ns/1ps
// Admission and sweep timing of one slice, as the interface specification states them
module neighbour_slice (
  input  logic clk,
  input  logic rst_n,
  input  logic run,
  input  logic beat_taken,
  input  logic beat_last,
  output logic ready,
  output logic sweep_start,
  output logic discarding
);

  logic [1:0] position;
  logic [1:0] start_delay;
  logic       active;
  logic [7:0] address;

  always @(posedge clk) begin
    logic [1:0] next_position;
    logic       next_discarding;
    logic [1:0] next_delay;
    logic       next_active;
    logic [7:0] next_address;
    logic       start;

    if (!rst_n) begin
      position    <= 0;
      discarding  <= 0;
      start_delay <= 0;
      active      <= 0;
      address     <= 0;
      ready       <= 0;
      sweep_start <= 0;
    end else begin
      next_position   = position;
      next_discarding = discarding;
      next_delay      = start_delay;
      next_active     = active;
      next_address    = address;
      start           = 0;

      // Address 0 of a sweep comes in the third cycle after the cycle that took the last beat. An
      // event that ended at address 252 waits one more cycle, for address 255 of the running sweep.
      if (active) begin
        if (address == 8'd255)
          next_active = 0;
        else
          next_address = address + 1;
      end
      if (start_delay == 2'd1 && !next_active) begin
        next_delay   = 0;
        next_active  = 1;
        next_address = 0;
        start        = 1;
      end else if (start_delay > 2'd1) begin
        next_delay = start_delay - 1;
      end

      // loader framing
      if (beat_taken) begin
        if (discarding) begin
          next_position = 0;
          if (beat_last)
            next_discarding = 0;
        end else begin
          case (position)
            2'd0: next_position = beat_last ? 2'd0 : 2'd1;
            2'd1: next_position = beat_last ? 2'd0 : 2'd2;
            default: begin
              next_position = 0;
              if (beat_last)
                next_delay = 2'd2;
              else
                next_discarding = 1;
            end
          endcase
        end
      end

      position    <= next_position;
      discarding  <= next_discarding;
      start_delay <= next_delay;
      active      <= next_active;
      address     <= next_address;
      sweep_start <= start;
      ready       <= (!next_discarding && next_position != 0)
                  || (next_discarding && run)
                  || (run && next_delay == 0 && (!next_active || next_address >= 8'd250));
    end
  end

endmodule
