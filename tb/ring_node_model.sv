`timescale 1ns/1ps
// Second ring node for the testbench: packet handling as the interface specification states,
// with 128 plain 16-bit registers behind it (addresses 0x80 and up answer with the error bit)
module ring_node_model (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] in_data,
  input  logic        in_valid,
  output logic [15:0] out_data,
  output logic        out_valid
);

  localparam int ACCESS_CYCLES = 3;

  logic [15:0] registers [0:127];
  logic [15:0] words [0:4];
  int          index;
  bit          armed;

  // packets waiting to leave, whole
  logic [15:0] pending_words [0:7][0:4];
  int          pending_head;
  int          pending_count;
  int          out_index;

  // the packet being performed
  bit          busy;
  bit          done;
  bit          leaving;
  int          access_timer;
  logic [15:0] own_words [0:4];

  initial begin
    for (int r = 0; r < 128; r++)
      registers[r] = 16'h0;
  end

  task automatic queue_packet(input logic [79:0] packet);
    int slot;
    slot = (pending_head + pending_count) % 8;
    for (int w = 0; w < 5; w++)
      pending_words[slot][w] = packet[16*w +: 16];
    pending_count = pending_count + 1;
  endtask

  function automatic logic [79:0] with_header(input logic [15:0] header);
    return {words[4], words[3], words[2], words[1], header};
  endfunction

  always @(posedge clk) begin
    logic [15:0] header;
    logic        idle_line;

    if (!rst_n) begin
      index         = 0;
      armed         = 0;
      pending_head  = 0;
      pending_count = 0;
      out_index     = 0;
      busy          = 0;
      done          = 0;
      leaving       = 0;
      access_timer  = 0;
      out_valid    <= 0;
      out_data     <= 16'h0;
    end else begin

      // arriving words
      if (in_valid) begin
        if (index > 0 || armed) begin
          words[index] = in_data;
          index = index + 1;
          armed = 0;
          if (index == 5) begin
            index  = 0;
            header = words[0];
            if (header[15]) begin
              queue_packet(with_header(header));
            end else if (header[14]) begin
              if (header[13] && !busy) begin
                busy = 1;
                done = 0;
                access_timer = ACCESS_CYCLES;
                for (int w = 0; w < 5; w++)
                  own_words[w] = words[w];
                if (!header[7])
                  registers[header[6:0]] = words[1];
                own_words[0][12] = header[12] | header[7];
              end else begin
                header[12] = 1'b1;
                queue_packet(with_header(header));
              end
            end else if (header[11:8] != 0) begin
              header[11:8] = header[11:8] - 1;
              queue_packet(with_header(header));
            end else if (busy) begin
              header[15] = 1'b1;
              header[12] = 1'b1;
              queue_packet(with_header(header));
            end else begin
              busy = 1;
              done = 0;
              access_timer = ACCESS_CYCLES;
              for (int w = 0; w < 5; w++)
                own_words[w] = words[w];
              own_words[0][15] = 1'b1;
              own_words[0][12] = header[7];
              if (!header[7]) begin
                if (header[13]) begin
                  registers[header[6:0]] = words[1];
                end else begin
                  own_words[1] = registers[header[6:0]];
                  own_words[2] = 16'h0;
                  own_words[3] = 16'h0;
                  own_words[4] = 16'h0;
                end
              end
            end
          end
        end
      end else begin
        index = 0;
        armed = 1;
      end

      // access in progress
      if (busy && !done && !leaving) begin
        if (access_timer > 0)
          access_timer = access_timer - 1;
        else
          done = 1;
      end

      // leaving words, a performed packet only when nothing else is in the node
      idle_line = (out_index == 0) && (pending_count == 0) && (index == 0) && !in_valid;
      if (busy && done && idle_line) begin
        queue_packet({own_words[4], own_words[3], own_words[2], own_words[1], own_words[0]});
        leaving = 1;
        done    = 0;
      end
      if (out_index == 5) begin
        pending_head  = (pending_head + 1) % 8;
        pending_count = pending_count - 1;
        out_index     = 0;
        if (leaving) begin
          busy    = 0;
          leaving = 0;
        end
        out_valid    <= 0;
        out_data     <= 16'h0;
      end else if (out_index > 0 || pending_count > 0) begin
        out_valid <= 1;
        out_data  <= pending_words[pending_head][out_index];
        out_index  = out_index + 1;
      end else begin
        out_valid <= 0;
        out_data  <= 16'h0;
      end
    end
  end

endmodule
