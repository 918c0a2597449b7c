// Bridge from the ring station into the core domain, with the register map and memory access.
module ring_bridge
  import c2c_pkg::*;
(
  input  logic                ring_clk,
  input  logic                ring_rst_n,
  input  logic                core_rst_seen_n,
  input  logic                req_start,
  input  logic                req_write,
  input  logic [15:0]         req_addr,
  input  logic [63:0]         req_wdata,
  output logic                resp_valid,
  output logic [1:0]          resp_status,
  output logic [63:0]         resp_data,
  input  logic                clk,
  input  logic                rst_n,
  input  logic                ring_rst_seen_n,
  output logic                mem_we,
  output logic [7:0]          mem_addr,
  output logic [63:0]         mem_wdata,
  output logic                recipe_req,
  input  logic                recipe_grant,
  input  logic [63:0]         recipe_rdata,
  output logic                pitch_req,
  input  logic                pitch_grant,
  input  logic [63:0]         pitch_rdata,
  output logic                coef_req,
  input  logic                coef_grant,
  input  logic [63:0]         coef_rdata,
  output logic                ring_pitch_write,
  output logic [REGION_W-1:0] ring_pitch_id,
  output logic                track_en,
  output logic                par_flip,
  output logic                perr_use,
  output logic                sticky_clear,
  input  logic [REGION_W-1:0] active_id,
  input  logic                waiting,
  input  logic                sticky_perr,
  input  logic                sticky_old_gen,
  input  logic [PITCH_W-1:0]  tracked_pitch,
  input  logic [GEN_W-1:0]    active_gen,
  input  logic [31:0]         tstat
);

  localparam logic [1:0] STATUS_DONE      = 2'd0;
  localparam logic [1:0] STATUS_ADDR_ERR  = 2'd1;
  localparam logic [1:0] STATUS_RESET_ERR = 2'd2;

  localparam logic [2:0] TARGET_RECIPE = 3'd0;
  localparam logic [2:0] TARGET_PITCH  = 3'd1;
  localparam logic [2:0] TARGET_COEF   = 3'd2;
  localparam logic [2:0] TARGET_CTRL   = 3'd3;
  localparam logic [2:0] TARGET_STATUS = 3'd4;
  localparam logic [2:0] TARGET_TRACK  = 3'd5;
  localparam logic [2:0] TARGET_NONE   = 3'd6;
  localparam logic [2:0] TARGET_TSTAT  = 3'd7;

  localparam logic [2:0] STATE_IDLE    = 3'd0;
  localparam logic [2:0] STATE_ACCESS  = 3'd1;
  localparam logic [2:0] STATE_READ    = 3'd2;
  localparam logic [2:0] STATE_DATA    = 3'd3;
  localparam logic [2:0] STATE_RESPOND = 3'd4;

  // CROSSING
  logic        req_toggle;
  logic        req_sync;
  logic        ack_toggle;
  logic        ack_sync;
  logic [1:0]  core_status;
  logic [63:0] core_data;

  // RING HALF
  // A request that meets the core reset as seen here is answered at once
  // and never reaches the toggles. One that is already open is answered
  // by the core half, which keeps answering while it is in reset.
  logic ack_seen;
  logic ring_busy;

  c2c_sync u_ack_sync (
    .clk (ring_clk),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  always_ff @(posedge ring_clk) begin
    ack_seen <= ack_sync;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      req_toggle <= 1'b0;
      ring_busy  <= 1'b0;
      resp_valid <= 1'b0;
    end else begin
      resp_valid <= 1'b0;
      if (req_start && !core_rst_seen_n) begin
        resp_valid <= 1'b1;
      end else if (req_start) begin
        req_toggle <= !req_toggle;
        ring_busy  <= 1'b1;
      end
      if (ring_busy && (ack_sync != ack_seen)) begin
        ring_busy  <= 1'b0;
        resp_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (req_start && !core_rst_seen_n) begin
      resp_status <= STATUS_RESET_ERR;
      resp_data   <= '0;
    end else if (ring_busy && (ack_sync != ack_seen)) begin
      resp_status <= core_status;
      resp_data   <= core_data;
    end
  end

  // CORE HALF
  logic        last_req;
  logic [2:0]  state;
  logic [2:0]  target;
  logic        core_write;
  logic [7:0]  core_addr;
  logic [63:0] core_wdata;

  c2c_sync u_req_sync (
    .clk (clk),
    .d   (req_toggle),
    .q   (req_sync)
  );

  // ADDRESS DECODE
  logic [2:0] decoded;

  always_comb begin
    if (req_addr[15:8] == 8'h00) begin
      decoded = TARGET_RECIPE;
    end else if (req_addr[15:8] == 8'h01) begin
      decoded = TARGET_PITCH;
    end else if (req_addr[15:7] == 9'h004) begin
      decoded = TARGET_COEF;
    end else if (req_addr == 16'h0300) begin
      decoded = TARGET_CTRL;
    end else if (req_addr == 16'h0301) begin
      decoded = TARGET_STATUS;
    end else if (req_addr == 16'h0302) begin
      decoded = TARGET_TRACK;
    end else if (req_addr == 16'h0303) begin
      decoded = TARGET_TSTAT;
    end else begin
      decoded = TARGET_NONE;
    end
  end

  // MEMORY REQUESTS
  logic in_access;
  logic granted;

  assign in_access  = (state == STATE_ACCESS) && rst_n && ring_rst_seen_n;
  assign recipe_req = in_access && (target == TARGET_RECIPE);
  assign pitch_req  = in_access && (target == TARGET_PITCH);
  assign coef_req   = in_access && (target == TARGET_COEF);
  assign granted    = recipe_grant || pitch_grant || coef_grant;
  assign mem_we     = core_write;
  assign mem_addr   = core_addr;
  assign mem_wdata  = (target == TARGET_PITCH) ? {{(64 - PITCH_W){1'b0}}, core_wdata[PITCH_W-1:0]} : core_wdata;

  assign ring_pitch_write = pitch_grant && core_write;
  assign ring_pitch_id    = core_addr;

  // REGISTER READS
  logic [63:0] register_value;

  always_comb begin
    case (target)
      TARGET_CTRL: begin
        register_value = {61'd0, perr_use, par_flip, track_en};
      end
      TARGET_STATUS: begin
        register_value = {53'd0, sticky_old_gen, sticky_perr, waiting, active_id};
      end
      TARGET_TSTAT: begin
        register_value = {32'd0, tstat};
      end
      default: begin
        register_value = {34'd0, active_gen, tracked_pitch};
      end
    endcase
  end

  logic [63:0] memory_value;

  always_comb begin
    case (target)
      TARGET_RECIPE: begin
        memory_value = recipe_rdata;
      end
      TARGET_PITCH: begin
        memory_value = pitch_rdata;
      end
      default: begin
        memory_value = coef_rdata;
      end
    endcase
  end

  // ACCESS SEQUENCE
  // Reset of either domain leaves the acknowledge equal to the request,
  // so the toggles stay in step. Under the ring reset an open request is
  // abandoned. Under the core reset it is answered through the respond
  // state like any other, with the reset error loaded one cycle before the
  // acknowledge toggles, so the crossing's rule holds in reset too. An
  // access already in that state keeps its own response.
  logic is_memory;
  logic is_register;

  assign is_memory   = (target == TARGET_RECIPE) || (target == TARGET_PITCH) || (target == TARGET_COEF);
  assign is_register = (target == TARGET_CTRL) || (target == TARGET_STATUS) || (target == TARGET_TRACK)
                    || (target == TARGET_TSTAT);

  always_ff @(posedge clk) begin
    if (!ring_rst_seen_n) begin
      state      <= STATE_IDLE;
      last_req   <= req_sync;
      ack_toggle <= req_sync;
    end else if (!rst_n) begin
      last_req <= req_sync;
      if (state == STATE_RESPOND) begin
        ack_toggle <= last_req;
        state      <= STATE_IDLE;
      end else if (req_sync != ack_toggle) begin
        state <= STATE_RESPOND;
      end else begin
        state <= STATE_IDLE;
      end
    end else begin
      case (state)
        STATE_IDLE: begin
          if (req_sync != last_req) begin
            last_req <= req_sync;
            state    <= STATE_ACCESS;
          end
        end
        STATE_ACCESS: begin
          if (!is_memory) begin
            state <= STATE_RESPOND;
          end else if (granted && core_write) begin
            state <= STATE_RESPOND;
          end else if (granted) begin
            state <= STATE_READ;
          end
        end
        STATE_READ: begin
          state <= STATE_DATA;
        end
        STATE_DATA: begin
          state <= STATE_RESPOND;
        end
        default: begin
          ack_toggle <= last_req;
          state      <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((state == STATE_IDLE) && (req_sync != last_req)) begin
      core_write <= req_write;
      core_addr  <= req_addr[7:0];
      core_wdata <= req_wdata;
      target     <= decoded;
    end
  end

  // The response is complete one cycle before the acknowledge toggles.
  // Nothing is loaded while the ring reset is seen, since the request is
  // then abandoned and its acknowledge is not a response.
  always_ff @(posedge clk) begin
    if (!rst_n && ring_rst_seen_n && (state != STATE_RESPOND) && (req_sync != ack_toggle)) begin
      core_status <= STATUS_RESET_ERR;
      core_data   <= '0;
    end else if (in_access && (target == TARGET_NONE)) begin
      core_status <= STATUS_ADDR_ERR;
      core_data   <= '0;
    end else if (in_access && is_register) begin
      core_status <= STATUS_DONE;
      core_data   <= core_write ? 64'd0 : register_value;
    end else if (in_access && granted) begin
      core_status <= STATUS_DONE;
      core_data   <= '0;
    end else if (state == STATE_DATA) begin
      core_data <= memory_value;
    end
  end

  // CONTROL REGISTER
  assign sticky_clear = in_access && (target == TARGET_STATUS) && core_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_en <= 1'b0;
      par_flip <= 1'b0;
      perr_use <= 1'b0;
    end else if (in_access && (target == TARGET_CTRL) && core_write) begin
      track_en <= core_wdata[0];
      par_flip <= core_wdata[1];
      perr_use <= core_wdata[2];
    end
  end

  // CHECKS
  // The core checks start after both resets have been seen and have ended
  // in the core half, because the toggles hold any value before that. The
  // response registers have no reset, so a change is any change of their
  // four-state value. The flags and copies feed only assertions, so
  // synthesis drops them with their start values.
  /* verilator lint_off PROCASSINIT */
  logic core_reset_seen = 1'b0;
  logic ring_reset_seen = 1'b0;
  logic core_checks_armed = 1'b0;
  logic ring_checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic        ack_before;
  logic        flight_before;
  logic [1:0]  status_before;
  logic [63:0] data_before;
  logic [80:0] request_before;       // {req_write, req_addr, req_wdata}

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_seen <= 1'b1;
    end
    if (!ring_rst_seen_n) begin
      ring_reset_seen <= 1'b1;
    end
    if (core_reset_seen && ring_reset_seen && rst_n && ring_rst_seen_n) begin
      core_checks_armed <= 1'b1;
    end
  end

  // The ring half takes the response at the ring edge where ack_seen
  // catches up with the acknowledge, so it is in flight until then.
  always_ff @(posedge clk) begin
    ack_before    <= ack_toggle;
    flight_before <= (ack_toggle != ack_seen);
    status_before <= core_status;
    data_before   <= core_data;
  end

  always_ff @(posedge clk) begin
    if (core_checks_armed) begin
      assert (!((ack_toggle != ack_before) && ({core_status, core_data} !== {status_before, data_before})))
        else $error("response changed in the cycle the acknowledge toggled");
      assert (!(flight_before && ({core_status, core_data} !== {status_before, data_before})))
        else $error("response changed before the ring half took it");
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_checks_armed <= 1'b1;
    end
    request_before <= {req_write, req_addr, req_wdata};
  end

  always_ff @(posedge ring_clk) begin
    if (ring_checks_armed && ring_busy) begin
      assert ({req_write, req_addr, req_wdata} === request_before)
        else $error("request changed while its toggle was in flight");
    end
  end

endmodule
