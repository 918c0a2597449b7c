// Register ring station with frame receive, forwarding and responses.
module ring_station
  import c2c_pkg::*;
(
  input  logic              ring_clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic [RING_W-1:0] in_data,
  output logic              out_valid,
  output logic [RING_W-1:0] out_data,
  output logic              req_start,
  output logic              req_write,
  output logic [15:0]       req_addr,
  output logic [63:0]       req_wdata,
  input  logic              resp_valid,
  input  logic [1:0]        resp_status,
  input  logic [63:0]       resp_data
);

  localparam logic [1:0] KIND_WRITE    = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;
  localparam logic [1:0] STATUS_DONE    = 2'd0;
  localparam logic [1:0] STATUS_DROPPED = 2'd3;

  localparam logic [1:0] MODE_DROP    = 2'd0;
  localparam logic [1:0] MODE_FORWARD = 2'd1;
  localparam logic [1:0] MODE_TAKE    = 2'd2;

  // INPUT REGISTER
  // The valid bit is not reset. A reset that forced it low would look like
  // an idle cycle and arm the station in the middle of a frame.
  logic              word_valid;
  logic [RING_W-1:0] word_data;

  always_ff @(posedge ring_clk) begin
    word_valid <= in_valid;
    word_data  <= in_data;
  end

  // FRAME STATE
  logic       armed;
  logic       frame_active;
  logic [1:0] frame_mode;
  logic [2:0] frame_count;
  logic       busy;
  logic       dropped;

  logic       header;
  logic       frame_end;
  logic [3:0] hop;
  logic [1:0] kind;
  logic       forwarding;
  logic       length_ok;
  logic       take_end;

  assign header     = word_valid && !frame_active;
  assign frame_end  = frame_active && !word_valid;
  assign hop        = word_data[15:12];
  assign kind       = word_data[11:10];
  assign forwarding = word_valid && frame_active && (frame_mode == MODE_FORWARD);
  assign length_ok  = req_write ? (frame_count == 3'd6) : (frame_count == 3'd2);
  assign take_end   = frame_end && (frame_mode == MODE_TAKE);

  // RESPONSE START
  // A response waits for an idle output after any forwarded frame, and
  // then owns the output until one idle cycle after its last word.
  logic       resp_pending;
  logic       sending;
  logic [1:0] send_index;
  logic       out_response;
  logic       send_start;
  logic       out_claimed;
  logic [1:0] send_status;

  assign send_start  = (resp_pending || resp_valid) && !sending && !out_valid && !forwarding;
  assign out_claimed = sending || send_start || (out_valid && out_response);
  assign send_status = (resp_status != STATUS_DONE) ? resp_status : (dropped ? STATUS_DROPPED : STATUS_DONE);

  // HEADER DECISION
  logic [1:0] header_mode;
  logic       drop_event;

  always_comb begin
    if (!armed) begin
      header_mode = MODE_DROP;
    end else if (kind == KIND_RESERVED) begin
      header_mode = MODE_DROP;
    end else if ((kind == KIND_RESPONSE) || (hop != 4'd0)) begin
      header_mode = out_claimed ? MODE_DROP : MODE_FORWARD;
    end else begin
      header_mode = busy ? MODE_DROP : MODE_TAKE;
    end
  end

  assign drop_event = (header && armed && (header_mode == MODE_DROP)) || (take_end && !length_ok);

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      armed        <= 1'b0;
      frame_active <= 1'b0;
      frame_mode   <= MODE_DROP;
      frame_count  <= '0;
      dropped      <= 1'b0;
    end else begin
      armed <= armed || !word_valid;

      if (header) begin
        frame_active <= 1'b1;
        frame_mode   <= header_mode;
        frame_count  <= 3'd1;
      end else if (frame_end) begin
        frame_active <= 1'b0;
      end else if (word_valid && (frame_count != 3'd7)) begin
        frame_count <= frame_count + 3'd1;
      end

      if (drop_event) begin
        dropped <= 1'b1;
      end else if (send_start && (send_status == STATUS_DROPPED)) begin
        dropped <= 1'b0;
      end
    end
  end

  // REQUEST CAPTURE
  // These registers are read by the core domain while the request is
  // open, so they change only while the station is idle.
  logic take_word;

  assign take_word = word_valid && frame_active && (frame_mode == MODE_TAKE);

  always_ff @(posedge ring_clk) begin
    if (header && (header_mode == MODE_TAKE)) begin
      req_write <= (kind == KIND_WRITE);
    end
    if (take_word && (frame_count == 3'd1)) begin
      req_addr <= word_data;
    end
    for (int part = 0; part < 4; part++) begin
      if (take_word && (frame_count == 3'(part + 2))) begin
        req_wdata[16*part +: 16] <= word_data;
      end
    end
  end

  assign req_start = take_end && length_ok;

  // RESPONSE AND OUTPUT
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      resp_pending <= 1'b0;
      sending      <= 1'b0;
      send_index   <= '0;
      out_valid    <= 1'b0;
      out_response <= 1'b0;
    end else begin
      if (req_start) begin
        busy <= 1'b1;
      end else if ((send_start && req_write) || (sending && (send_index == 2'd3))) begin
        busy <= 1'b0;
      end

      if (send_start) begin
        resp_pending <= 1'b0;
      end else if (resp_valid) begin
        resp_pending <= 1'b1;
      end

      if (send_start) begin
        sending    <= !req_write;
        send_index <= '0;
      end else if (sending) begin
        sending    <= (send_index != 2'd3);
        send_index <= send_index + 2'd1;
      end

      if (send_start) begin
        out_valid    <= 1'b1;
        out_response <= 1'b1;
      end else if (sending) begin
        out_valid    <= 1'b1;
        out_response <= 1'b1;
      end else if (forwarding || (header && (header_mode == MODE_FORWARD))) begin
        out_valid    <= 1'b1;
        out_response <= 1'b0;
      end else begin
        out_valid    <= 1'b0;
        out_response <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (send_start) begin
      out_data <= {4'd0, KIND_RESPONSE, send_status, 8'd0};
    end else if (sending) begin
      out_data <= resp_data[16*send_index +: 16];
    end else if (header && (kind != KIND_RESPONSE)) begin
      out_data <= {hop - 4'd1, word_data[11:0]};
    end else begin
      out_data <= word_data;
    end
  end

endmodule
