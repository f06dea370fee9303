module brora_regs
  import brora_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                reg_req,
  input  logic                reg_write,
  input  logic [11:0]         reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic                reg_err,
  output logic [31:0]         reg_rdata,
  output logic                irq_pending,

  output logic                cfg_clk_sel,
  output logic                cfg_auto_swap,
  output logic [7:0]          cfg_start_delay,
  output logic [STEP_W-1:0]   cfg_step,
  output logic                cmd_start,
  output logic                cmd_swap,
  output logic                shadow_we,
  output logic [1:0]          shadow_phase,
  output logic [1:0]          shadow_field,
  output logic [17:0]         shadow_data,

  output logic                ref_rb_en,
  output logic [10:0]         ref_rb_word,
  input  logic                ref_rb_valid,
  input  logic [127:0]        ref_rb_data,
  output logic                obs_rb_en,
  output logic [8:0]          obs_rb_word,
  input  logic [47:0]         obs_rd_data,

  input  logic                busy,
  input  stage_t              stage,
  input  logic [2:0]          result,
  input  logic                ev_done,
  input  logic                ev_aborted,
  input  logic                ev_swapped,
  input  logic [LAG_W-1:0]    lag,
  input  logic [31:0]         peak,
  input  logic [15:0]         update_cycles,
  input  logic [2:0]          abort_cause,
  input  logic                act_sel,
  input  coef_set_t           active_set,
  input  coef_set_t           shadow_set,
  input  fit_set_t            fit
);

  localparam logic [31:0] BLOCK_ID = 32'h42524F44;
  localparam logic [STEP_W-1:0] STEP_RESET = STEP_W'(128);

  // word offsets of the single registers
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONFIG = 10'h001;
  localparam logic [9:0] WORD_COMMAND = 10'h002;
  localparam logic [9:0] WORD_START_DELAY = 10'h003;
  localparam logic [9:0] WORD_STEP = 10'h004;
  localparam logic [9:0] WORD_STATUS = 10'h005;
  localparam logic [9:0] WORD_EVENTS = 10'h006;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h007;
  localparam logic [9:0] WORD_LAG = 10'h008;
  localparam logic [9:0] WORD_PEAK = 10'h009;
  localparam logic [9:0] WORD_UPDATE_CYCLES = 10'h00A;
  localparam logic [9:0] WORD_ABORT_CAUSE = 10'h00B;
  localparam logic [9:0] WORD_REF_ADDR = 10'h00C;
  localparam logic [9:0] WORD_REF_DATA0 = 10'h00D;
  localparam logic [9:0] WORD_REF_DATA1 = 10'h00E;
  localparam logic [9:0] WORD_REF_DATA2 = 10'h00F;
  localparam logic [9:0] WORD_REF_DATA3 = 10'h010;
  localparam logic [9:0] WORD_OBS_ADDR = 10'h011;
  localparam logic [9:0] WORD_OBS_DATA0 = 10'h012;
  localparam logic [9:0] WORD_OBS_DATA1 = 10'h013;
  localparam logic [9:0] WORD_REVISION = 10'h014;

  // coefficient and fit blocks: 0x100 active, 0x200 shadow, 0x300 fit
  localparam logic [3:0] BLOCK_ACTIVE = 4'h1;
  localparam logic [3:0] BLOCK_SHADOW = 4'h2;
  localparam logic [3:0] BLOCK_FIT = 4'h3;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_EXEC,
    ACCESS_REF_WAIT,
    ACCESS_OBS_WAIT,
    ACCESS_SWAP_WAIT,
    ACCESS_ACK
  } access_t;

  // byte lanes and upper data bits beyond each field are ignored
  logic unused_bits;

  assign unused_bits = ^{reg_addr[1:0], reg_wdata[31:18]};

  // address decode
  logic [9:0] word;
  logic [3:0] block;
  logic       phase_slot;
  logic [1:0] phase;
  logic [1:0] field;
  logic       single;

  assign word = reg_addr[11:2];
  assign block = reg_addr[11:8];
  assign phase_slot = (reg_addr[7:6] == 2'b00) & (reg_addr[3:2] != 2'b11);
  assign phase = reg_addr[5:4];
  assign field = reg_addr[3:2];
  assign single = (block == 4'h0);

  logic hit_config;
  logic hit_command;
  logic hit_start_delay;
  logic hit_step;
  logic hit_events;
  logic hit_irq_enable;
  logic hit_ref_addr;
  logic hit_obs_addr;
  logic hit_shadow;

  assign hit_config = (word == WORD_CONFIG);
  assign hit_command = (word == WORD_COMMAND);
  assign hit_start_delay = (word == WORD_START_DELAY);
  assign hit_step = (word == WORD_STEP);
  assign hit_events = (word == WORD_EVENTS);
  assign hit_irq_enable = (word == WORD_IRQ_ENABLE);
  assign hit_ref_addr = (word == WORD_REF_ADDR);
  assign hit_obs_addr = (word == WORD_OBS_ADDR);
  assign hit_shadow = (block == BLOCK_SHADOW) & phase_slot;

  // register state
  access_t           state;
  logic [2:0]        events;
  logic [2:0]        irq_enable;
  logic [10:0]       ref_addr;
  logic [127:0]      ref_data;
  logic [8:0]        obs_addr;
  logic [47:0]       obs_data;
  logic              start_after_swap;
  logic [2:0]        obs_wait;

  assign ref_rb_word = ref_addr;
  assign obs_rb_word = obs_addr;

  // write decisions, taken in the execute cycle
  logic exec;
  logic exec_write;
  logic command_start;
  logic command_swap;
  logic refuse;

  assign exec = (state == ACCESS_EXEC);
  assign exec_write = exec & reg_write;
  assign command_start = reg_wdata[0];
  assign command_swap = reg_wdata[1];

  always_comb begin
    refuse = 1'b0;
    if (busy && reg_write) begin
      if (hit_command) begin
        refuse = command_start | command_swap;
      end else if (hit_ref_addr || hit_obs_addr || hit_shadow) begin
        refuse = 1'b1;
      end
    end
  end

  // metal revision, one tie cell per bit
  logic [3:0] metal_revision;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : gen_metal
    brora_tie #(
      .VALUE (METAL_REVISION[bit_index])
    ) u_tie (
      .value (metal_revision[bit_index])
    );
  end

  // read data
  logic [31:0] single_rdata;
  logic [31:0] block_rdata;
  logic [31:0] read_data;
  coef_t       active_phase;
  coef_t       shadow_phase_set;
  fit_t        fit_phase;

  assign active_phase = active_set[phase];
  assign shadow_phase_set = shadow_set[phase];
  assign fit_phase = fit[phase];

  always_comb begin
    case (word)
      WORD_ID:            single_rdata = BLOCK_ID;
      WORD_CONFIG:        single_rdata = {30'd0, cfg_auto_swap, cfg_clk_sel};
      WORD_START_DELAY:   single_rdata = {24'd0, cfg_start_delay};
      WORD_STEP:          single_rdata = {{(32 - STEP_W){1'b0}}, cfg_step};
      WORD_STATUS:        single_rdata = {15'd0, act_sel, 5'd0, result, 1'b0, stage, 3'd0, busy};
      WORD_EVENTS:        single_rdata = {29'd0, events};
      WORD_IRQ_ENABLE:    single_rdata = {29'd0, irq_enable};
      WORD_LAG:           single_rdata = {{(32 - LAG_W){1'b0}}, lag};
      WORD_PEAK:          single_rdata = peak;
      WORD_UPDATE_CYCLES: single_rdata = {16'd0, update_cycles};
      WORD_ABORT_CAUSE:   single_rdata = {29'd0, abort_cause};
      WORD_REF_ADDR:      single_rdata = {21'd0, ref_addr};
      WORD_REF_DATA0:     single_rdata = ref_data[31:0];
      WORD_REF_DATA1:     single_rdata = ref_data[63:32];
      WORD_REF_DATA2:     single_rdata = ref_data[95:64];
      WORD_REF_DATA3:     single_rdata = ref_data[127:96];
      WORD_OBS_ADDR:      single_rdata = {23'd0, obs_addr};
      WORD_OBS_DATA0:     single_rdata = obs_data[31:0];
      WORD_OBS_DATA1:     single_rdata = {16'd0, obs_data[47:32]};
      WORD_REVISION:      single_rdata = {16'd0, BASE_REVISION, 4'd0, metal_revision};
      default:            single_rdata = '0;
    endcase
  end

  // coefficient fields: gain unsigned, delay and offset sign-extended
  always_comb begin
    block_rdata = '0;
    case (block)
      BLOCK_ACTIVE: begin
        case (field)
          2'd0:    block_rdata = {{(32 - GAIN_W){1'b0}}, active_phase.gain};
          2'd1:    block_rdata = {{(32 - DELAY_W){active_phase.delay[DELAY_W-1]}}, active_phase.delay};
          default: block_rdata = {{(32 - OFFSET_W){active_phase.offset[OFFSET_W-1]}}, active_phase.offset};
        endcase
      end
      BLOCK_SHADOW: begin
        case (field)
          2'd0:    block_rdata = {{(32 - GAIN_W){1'b0}}, shadow_phase_set.gain};
          2'd1:    block_rdata = {{(32 - DELAY_W){shadow_phase_set.delay[DELAY_W-1]}}, shadow_phase_set.delay};
          default: block_rdata = {{(32 - OFFSET_W){shadow_phase_set.offset[OFFSET_W-1]}}, shadow_phase_set.offset};
        endcase
      end
      BLOCK_FIT: begin
        case (field)
          2'd0:    block_rdata = fit_phase.alpha;
          2'd1:    block_rdata = fit_phase.beta;
          default: block_rdata = fit_phase.gamma;
        endcase
      end
      default: block_rdata = '0;
    endcase
  end

  assign read_data = single ? single_rdata : (phase_slot ? block_rdata : '0);

  // access sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ACCESS_IDLE;
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      reg_rdata <= '0;
      start_after_swap <= 1'b0;
      obs_wait <= '0;
    end else begin
      case (state)
        ACCESS_IDLE: begin
          if (reg_req) begin
            state <= ACCESS_EXEC;
          end
        end

        ACCESS_EXEC: begin
          reg_err <= refuse;
          reg_rdata <= reg_write ? '0 : read_data;
          start_after_swap <= command_start;
          obs_wait <= '0;
          if (!reg_write || refuse) begin
            state <= ACCESS_ACK;
            reg_ack <= 1'b1;
          end else if (hit_ref_addr) begin
            state <= ACCESS_REF_WAIT;
          end else if (hit_obs_addr) begin
            state <= ACCESS_OBS_WAIT;
          end else if (hit_command && command_swap) begin
            state <= ACCESS_SWAP_WAIT;
          end else begin
            state <= ACCESS_ACK;
            reg_ack <= 1'b1;
          end
        end

        ACCESS_REF_WAIT: begin
          if (ref_rb_valid) begin
            state <= ACCESS_ACK;
            reg_ack <= 1'b1;
          end
        end

        // obs_rd_data is valid OBS_RD_LATENCY cycles after the obs_rb_en cycle
        ACCESS_OBS_WAIT: begin
          obs_wait <= obs_wait + 1'b1;
          if (obs_wait == 3'(OBS_RD_LATENCY)) begin
            state <= ACCESS_ACK;
            reg_ack <= 1'b1;
          end
        end

        // the swapped event in the cycle of cmd_swap belongs to an earlier swap
        ACCESS_SWAP_WAIT: begin
          if (ev_swapped && !cmd_swap) begin
            state <= ACCESS_ACK;
            reg_ack <= 1'b1;
          end
        end

        ACCESS_ACK: begin
          if (!reg_req) begin
            state <= ACCESS_IDLE;
            reg_ack <= 1'b0;
          end
        end

        default: begin
          state <= ACCESS_IDLE;
          reg_ack <= 1'b0;
        end
      endcase
    end
  end

  // commands and shadow writes, one-cycle pulses
  logic swap_done;

  assign swap_done = (state == ACCESS_SWAP_WAIT) & ev_swapped & ~cmd_swap;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_start <= 1'b0;
      cmd_swap <= 1'b0;
      shadow_we <= 1'b0;
      ref_rb_en <= 1'b0;
      obs_rb_en <= 1'b0;
    end else begin
      cmd_swap <= exec_write & hit_command & command_swap & ~refuse;
      cmd_start <= (exec_write & hit_command & command_start & ~command_swap & ~refuse)
                 | (swap_done & start_after_swap);
      shadow_we <= exec_write & hit_shadow & ~refuse;
      ref_rb_en <= exec_write & hit_ref_addr & ~refuse;
      obs_rb_en <= exec_write & hit_obs_addr & ~refuse;
    end
  end

  always_ff @(posedge clk) begin
    if (exec_write && hit_shadow) begin
      shadow_phase <= phase;
      shadow_field <= field;
      shadow_data <= reg_wdata[17:0];
    end
  end

  // configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_clk_sel <= 1'b0;
      cfg_auto_swap <= 1'b0;
      cfg_start_delay <= '0;
      cfg_step <= STEP_RESET;
      irq_enable <= '0;
    end else if (exec_write) begin
      if (hit_config) begin
        cfg_clk_sel <= reg_wdata[0];
        cfg_auto_swap <= reg_wdata[1];
      end
      if (hit_start_delay) begin
        cfg_start_delay <= reg_wdata[7:0];
      end
      if (hit_step) begin
        cfg_step <= reg_wdata[STEP_W-1:0];
      end
      if (hit_irq_enable) begin
        irq_enable <= reg_wdata[2:0];
      end
    end
  end

  // events: a set in the cycle of its clearing write wins
  logic [2:0] event_set;
  logic [2:0] event_clear;

  assign event_set = {ev_swapped, ev_aborted, ev_done};
  assign event_clear = (exec_write & hit_events) ? reg_wdata[2:0] : 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      events <= '0;
    end else begin
      events <= (events & ~event_clear) | event_set;
    end
  end

  // a register output, since the bus side samples it on aclk
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_pending <= 1'b0;
    end else begin
      irq_pending <= |(events & irq_enable);
    end
  end

  // readback addresses and data
  always_ff @(posedge clk) begin
    if (rst) begin
      ref_addr <= '0;
      obs_addr <= '0;
    end else if (exec_write && !refuse) begin
      if (hit_ref_addr) begin
        ref_addr <= reg_wdata[10:0];
      end
      if (hit_obs_addr) begin
        obs_addr <= reg_wdata[8:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_data <= '0;
    end else if (state == ACCESS_REF_WAIT && ref_rb_valid) begin
      ref_data <= ref_rb_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      obs_data <= '0;
    end else if (state == ACCESS_OBS_WAIT && obs_wait == 3'(OBS_RD_LATENCY)) begin
      obs_data <= obs_rd_data;
    end
  end

endmodule
