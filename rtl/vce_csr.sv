module vce_csr
  import vce_pkg::*;
#(
  parameter int SD_ENTRIES = 32,
  parameter bit SINGLE_PORT = 1'b0,
  parameter logic [31:0] BLOCK_ID = '0,
  parameter logic [7:0] BASE_REVISION = '0,
  parameter logic [3:0] METAL_REVISION = 4'd0
) (
  input  logic             clk,
  input  logic             clk_free,
  input  logic             rst_n,

  input  logic             req_level,
  input  logic             req_we,
  input  logic [11:0]      req_addr,
  input  logic [31:0]      req_wdata,
  output logic             ack_level,
  output logic             ack_err,
  output logic [31:0]      ack_rdata,
  input  logic             core_available,
  output logic             reg_busy,

  input  logic [2:0]       port_state,
  input  logic             link_up,
  input  logic             rx_in_sync,
  input  logic [7:0][5:0]  credit_now,
  input  logic [7:0][5:0]  occupancy,

  output logic             cfg_enable,
  output logic             cfg_link_reset,
  output logic [9:0]       cfg_frame_words,
  output logic [7:0][12:0] cfg_region_base,
  output logic [7:0][5:0]  cfg_region_credit,
  output logic [2:0]       cfg_lp_channel,
  output logic [5:0]       cfg_lp_reserve,
  output logic [15:0]      cfg_sd_threshold,
  output logic [15:0]      cfg_sd_age,
  output logic             cfg_sd_enable,
  output logic [7:0][3:0]  cfg_wrr_weight,
  output logic [7:0][5:0]  cfg_tx_credit,

  output logic             cmap_req,
  output logic             cmap_we,
  output logic [7:0]       cmap_addr,
  output logic [15:0]      cmap_wdata,
  input  logic             cmap_done,
  input  logic [15:0]      cmap_rdata,
  input  logic             cmap_busy,

  output logic [5:0]       sd_index,
  input  logic [31:0]      sd_entry,

  input  logic             ev_crc_error,
  input  logic             ev_format_error,
  input  logic             ev_drop_unmapped,
  input  logic             ev_drop_mismatch,
  input  logic             ev_drop_reserve,
  input  logic             ev_drop_overrun,
  input  logic             ev_drop_inactive,
  input  logic             ev_sd_insert,
  input  logic             ev_sd_full,
  input  logic             ev_xbar_abort,
  input  logic [7:0]       ev_rx_frame,
  input  logic [7:0]       ev_tx_frame,
  input  logic             ev_tx_underrun,
  input  logic             ev_loss_of_sync,
  input  logic             ev_link_reset
);

  localparam int COUNTERS = 29;

  // request side on the free-running clock
  typedef enum logic [1:0] {
    SIDE_IDLE = 2'd0,
    SIDE_EXEC = 2'd1,
    SIDE_ACK  = 2'd2
  } side_state_t;

  side_state_t side_state;
  logic        req_sync;
  logic        withdrawn;
  logic        access_go;
  logic        access_we;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic        result_err;
  logic [31:0] result_rdata;

  vce_sync u_req_sync (
    .clk   (clk_free),
    .rst_n (rst_n),
    .d     (req_level),
    .q     (req_sync)
  );

  // An access that arrives while a stop is pending or the clock is stopped is refused here,
  // without reaching the gated registers. An access whose request falls before it is done was cut
  // short by a reg reset: it completes unanswered, so that the port's next request is taken as new.
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      side_state   <= SIDE_IDLE;
      access_go    <= 1'b0;
      access_we    <= 1'b0;
      access_addr  <= 12'd0;
      access_wdata <= 32'd0;
      ack_level    <= 1'b0;
      withdrawn    <= 1'b0;
    end else begin
      access_go <= 1'b0;
      case (side_state)
        SIDE_IDLE: begin
          withdrawn <= 1'b0;
          if (req_sync) begin
            access_we    <= req_we;
            access_addr  <= req_addr;
            access_wdata <= req_wdata;
            if (core_available) begin
              access_go  <= 1'b1;
              side_state <= SIDE_EXEC;
            end else begin
              ack_level  <= 1'b1;
              side_state <= SIDE_ACK;
            end
          end
        end
        SIDE_EXEC: begin
          if (!req_sync) begin
            withdrawn <= 1'b1;
          end
          if (access_done) begin
            ack_level  <= !withdrawn && req_sync;
            side_state <= (withdrawn || !req_sync) ? SIDE_IDLE : SIDE_ACK;
          end
        end
        default: begin
          if (!req_sync) begin
            ack_level  <= 1'b0;
            side_state <= SIDE_IDLE;
          end
        end
      endcase
    end
  end

  // the acknowledge's data have no reset, so that a core reset never changes
  // them while the register port captures them
  always_ff @(posedge clk_free) begin
    if (side_state == SIDE_IDLE && req_sync && !core_available) begin
      ack_err   <= 1'b1;
      ack_rdata <= 32'd0;
    end else if (side_state == SIDE_EXEC && access_done) begin
      ack_err   <= result_err;
      ack_rdata <= result_err ? 32'd0 : result_rdata;
    end
  end

  assign reg_busy = side_state == SIDE_EXEC;

  // address decode
  logic [2:0] channel;
  logic       at_id;
  logic       at_revision;
  logic       at_control;
  logic       at_status;
  logic       at_frame_words;
  logic       at_lp_config;
  logic       at_sd_threshold;
  logic       at_sd_age;
  logic       at_sd_control;
  logic       at_wrr_weight;
  logic       at_region_base;
  logic       at_region_credit;
  logic       at_tx_credit;
  logic       at_tx_credit_now;
  logic       at_counter;
  logic       at_occupancy;
  logic       at_sd_entry;
  logic       at_class_map;
  logic       hit_id;
  logic       hit_control;
  logic       hit_status;
  logic       hit_frame_words;
  logic       hit_lp_config;
  logic       hit_sd_threshold;
  logic       hit_sd_age;
  logic       hit_sd_control;
  logic       hit_wrr_weight;
  logic       hit_revision;
  logic       hit_region_base;
  logic       hit_region_credit;
  logic       hit_tx_credit;
  logic       hit_tx_credit_now;
  logic       hit_counter;
  logic       hit_occupancy;
  logic       hit_sd_entry;
  logic       hit_class_map;
  logic       at_read_only;
  logic       at_valid;
  logic       needs_check;
  logic [4:0] counter_index;

  assign channel          = access_addr[2:0];
  assign hit_id            = access_addr == 12'h000;
  assign hit_control       = access_addr == 12'h001;
  assign hit_status        = access_addr == 12'h002;
  assign hit_frame_words   = access_addr == 12'h003;
  assign hit_lp_config     = access_addr == 12'h004;
  assign hit_sd_threshold  = access_addr == 12'h005;
  assign hit_sd_age        = access_addr == 12'h006;
  assign hit_sd_control    = access_addr == 12'h007;
  assign hit_wrr_weight    = access_addr == 12'h008;
  assign hit_revision      = access_addr == 12'h009;
  assign hit_region_base   = access_addr[11:3] == 9'h002;
  assign hit_region_credit = access_addr[11:3] == 9'h003;
  assign hit_tx_credit     = access_addr[11:3] == 9'h004;
  assign hit_tx_credit_now = access_addr[11:3] == 9'h005;
  assign hit_counter       = (access_addr >= 12'h030) && (access_addr <= 12'h04C);
  assign hit_occupancy     = access_addr[11:3] == 9'h00C;
  assign hit_sd_entry      = (access_addr[11:6] == 6'h02) && (access_addr[5:0] < 6'(SD_ENTRIES));
  assign hit_class_map     = access_addr[11:8] == 4'h1;

  // the decode is registered once, because it fans out to every register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      at_id            <= 1'b0;
      at_revision      <= 1'b0;
      at_control       <= 1'b0;
      at_status        <= 1'b0;
      at_frame_words   <= 1'b0;
      at_lp_config     <= 1'b0;
      at_sd_threshold  <= 1'b0;
      at_sd_age        <= 1'b0;
      at_sd_control    <= 1'b0;
      at_wrr_weight    <= 1'b0;
      at_region_base   <= 1'b0;
      at_region_credit <= 1'b0;
      at_tx_credit     <= 1'b0;
      at_tx_credit_now <= 1'b0;
      at_counter       <= 1'b0;
      at_occupancy     <= 1'b0;
      at_sd_entry      <= 1'b0;
      at_class_map     <= 1'b0;
    end else if (access_go) begin
      at_id            <= hit_id;
      at_revision      <= hit_revision;
      at_control       <= hit_control;
      at_status        <= hit_status;
      at_frame_words   <= hit_frame_words;
      at_lp_config     <= hit_lp_config;
      at_sd_threshold  <= hit_sd_threshold;
      at_sd_age        <= hit_sd_age;
      at_sd_control    <= hit_sd_control;
      at_wrr_weight    <= hit_wrr_weight;
      at_region_base   <= hit_region_base;
      at_region_credit <= hit_region_credit;
      at_tx_credit     <= hit_tx_credit;
      at_tx_credit_now <= hit_tx_credit_now;
      at_counter       <= hit_counter;
      at_occupancy     <= hit_occupancy;
      at_sd_entry      <= hit_sd_entry;
      at_class_map     <= hit_class_map;
    end
  end

  assign at_read_only = at_id || at_revision || at_status || at_tx_credit_now || at_occupancy || at_sd_entry;
  assign at_valid     = at_read_only || at_control || at_frame_words || at_lp_config || at_sd_threshold ||
                        at_sd_age || at_sd_control || at_wrr_weight || at_region_base || at_region_credit ||
                        at_tx_credit || at_counter || at_class_map;
  assign needs_check  = at_frame_words || at_lp_config || at_region_base || at_region_credit;

  // 030 to 04C map to counters 0 to 28
  assign counter_index = {~access_addr[4], access_addr[3:0]};

  // configuration
  logic             enable;
  logic [9:0]       frame_words;
  logic [2:0]       lp_channel;
  logic [5:0]       lp_reserve;
  logic [15:0]      sd_threshold;
  logic [15:0]      sd_age;
  logic             sd_enable;
  logic [7:0][3:0]  wrr_weight;
  logic [7:0][12:0] region_base;
  logic [7:0][5:0]  region_credit;
  logic [7:0][5:0]  tx_credit;
  logic [31:0]      counter [COUNTERS];

  // write refusal
  logic [9:0]  new_frame_words;
  logic [2:0]  new_lp_channel;
  logic [5:0]  new_lp_reserve;
  logic [5:0]  new_lp_credit;
  logic [6:0]  lp_total;
  logic        refuse_now;

  assign new_frame_words = at_frame_words ? access_wdata[9:0] : frame_words;
  assign new_lp_channel  = at_lp_config ? access_wdata[2:0] : lp_channel;
  assign new_lp_reserve  = at_lp_config ? access_wdata[13:8] : lp_reserve;
  assign new_lp_credit   = (at_region_credit && (channel == new_lp_channel)) ? access_wdata[5:0] :
                           region_credit[new_lp_channel];
  assign lp_total        = {1'b0, new_lp_credit} + {1'b0, new_lp_reserve};

  always_comb begin
    refuse_now = 1'b0;
    if (needs_check) begin
      if (enable) begin
        refuse_now = 1'b1;
      end
      if ((new_frame_words < 10'(FRAME_WORDS_MIN)) || (new_frame_words > 10'(FRAME_WORDS_MAX))) begin
        refuse_now = 1'b1;
      end
      if (at_region_credit && (access_wdata[5:0] > 6'(CREDIT_MAX))) begin
        refuse_now = 1'b1;
      end
      if (lp_total > 7'(CREDIT_MAX)) begin
        refuse_now = 1'b1;
      end
    end
    if (at_tx_credit && (access_wdata[5:0] > 6'(CREDIT_MAX))) begin
      refuse_now = 1'b1;
    end
    // The single-port buffer keeps its entry rotation only in regions that start on a multiple of
    // 8 words. Their ends are rounded up to one, which passes word 8191 only where the end itself
    // does, so the end check is the same.
    if (SINGLE_PORT && at_region_base && (access_wdata[2:0] != 3'd0)) begin
      refuse_now = 1'b1;
    end
  end

  // region end check, one channel a cycle in two stages, with the written value in place
  logic [3:0]  check_step;
  logic [2:0]  check_channel;
  logic [12:0] check_base_q;
  logic [15:0] check_words_q;
  logic        check_valid_q;
  logic        check_written;
  logic [12:0] check_base;
  logic [5:0]  check_credit;
  logic [6:0]  check_sum;
  logic [5:0]  check_size;
  logic [15:0] check_words;
  logic [17:0] check_end;
  logic        check_fail;
  logic        check_failed;

  assign check_written = channel == check_channel;
  assign check_base    = (at_region_base && check_written) ? access_wdata[12:0] : region_base[check_channel];
  assign check_credit  = (at_region_credit && check_written) ? access_wdata[5:0] : region_credit[check_channel];
  // the earlier refusals keep every region at 32 frame buffers or fewer, so six bits hold its size
  assign check_sum     = {1'b0, check_credit} + ((check_channel == new_lp_channel) ? {1'b0, new_lp_reserve} : 7'd0);
  assign check_size    = check_sum[5:0];
  assign check_words   = check_size * new_frame_words;
  assign check_end     = {5'd0, check_base_q} + {2'd0, check_words_q};
  assign check_fail    = check_valid_q && (check_end > 18'(BUFFER_WORDS));
  assign check_channel = check_step[2:0];

  // access sequence on the gated clock: decode, then act
  typedef enum logic [2:0] {
    ACCESS_IDLE   = 3'd0,
    ACCESS_ACT    = 3'd1,
    ACCESS_CHECK  = 3'd2,
    ACCESS_COMMIT = 3'd3,
    ACCESS_CMAP   = 3'd4,
    ACCESS_WAIT   = 3'd5,
    ACCESS_DECODE = 3'd6
  } access_state_t;

  access_state_t access_state;
  logic          decode_error;
  logic          decode_plain;
  logic          decode_check;
  logic          plan_error;
  logic          plan_plain;
  logic          plan_check;
  logic          write_commit;
  logic [31:0]   read_data;

  assign decode_error = !at_valid || (access_we && (at_read_only || refuse_now));
  assign decode_check = access_we && needs_check;
  assign decode_plain = !at_class_map && !decode_check;

  always_comb begin
    access_done  = 1'b0;
    result_err   = 1'b0;
    result_rdata = read_data;
    write_commit = 1'b0;
    case (access_state)
      ACCESS_ACT: begin
        if (plan_error) begin
          access_done = 1'b1;
          result_err  = 1'b1;
        end else if (plan_plain) begin
          access_done  = 1'b1;
          write_commit = access_we;
        end
      end
      ACCESS_COMMIT: begin
        access_done  = 1'b1;
        result_err   = check_failed;
        write_commit = !check_failed;
      end
      ACCESS_WAIT: begin
        if (cmap_done) begin
          access_done  = 1'b1;
          result_rdata = {16'd0, cmap_rdata};
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state  <= ACCESS_IDLE;
      plan_error    <= 1'b0;
      plan_plain    <= 1'b0;
      plan_check    <= 1'b0;
      check_step    <= 4'd0;
      check_base_q  <= 13'd0;
      check_words_q <= 16'd0;
      check_valid_q <= 1'b0;
      check_failed  <= 1'b0;
      cmap_req      <= 1'b0;
    end else begin
      cmap_req <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          check_step    <= 4'd0;
          check_valid_q <= 1'b0;
          check_failed  <= 1'b0;
          if (access_go) begin
            access_state <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          plan_error   <= decode_error;
          plan_plain   <= decode_plain;
          plan_check   <= decode_check;
          access_state <= ACCESS_ACT;
        end
        ACCESS_ACT: begin
          if (plan_error || plan_plain) begin
            access_state <= ACCESS_IDLE;
          end else if (plan_check) begin
            access_state <= ACCESS_CHECK;
          end else begin
            access_state <= ACCESS_CMAP;
          end
        end
        ACCESS_CHECK: begin
          check_step    <= check_step + 4'd1;
          check_base_q  <= check_base;
          check_words_q <= check_words;
          check_valid_q <= !check_step[3];
          check_failed  <= check_failed || check_fail;
          if (check_step == 4'd8) begin
            access_state <= ACCESS_COMMIT;
          end
        end
        ACCESS_COMMIT: begin
          access_state <= ACCESS_IDLE;
        end
        ACCESS_CMAP: begin
          // class map accesses wait for the clear after reset
          if (!cmap_busy) begin
            cmap_req     <= 1'b1;
            access_state <= ACCESS_WAIT;
          end
        end
        default: begin
          if (cmap_done) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  assign cmap_we    = access_we;
  assign cmap_addr  = access_addr[7:0];
  assign cmap_wdata = access_wdata[15:0];
  assign sd_index   = access_addr[5:0];

  // configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable         <= 1'b0;
      cfg_link_reset <= 1'b0;
      frame_words    <= 10'(FRAME_WORDS_MAX);
      lp_channel     <= 3'd7;
      lp_reserve     <= 6'd0;
      sd_threshold   <= 16'd1024;
      sd_age         <= 16'd256;
      sd_enable      <= 1'b1;
      wrr_weight     <= {8{4'd1}};
      for (int c = 0; c < 8; c++) begin
        region_base[c]   <= 13'(c * 1024);
        region_credit[c] <= 6'd1;
        tx_credit[c]     <= 6'd1;
      end
    end else begin
      cfg_link_reset <= write_commit && at_control && access_wdata[1];
      if (write_commit) begin
        if (at_control) begin
          enable <= access_wdata[0];
        end
        if (at_frame_words) begin
          frame_words <= access_wdata[9:0];
        end
        if (at_lp_config) begin
          lp_channel <= access_wdata[2:0];
          lp_reserve <= access_wdata[13:8];
        end
        if (at_sd_threshold) begin
          sd_threshold <= access_wdata[15:0];
        end
        if (at_sd_age) begin
          sd_age <= access_wdata[15:0];
        end
        if (at_sd_control) begin
          sd_enable <= access_wdata[0];
        end
        if (at_wrr_weight) begin
          wrr_weight <= access_wdata;
        end
        if (at_region_base) begin
          region_base[channel] <= access_wdata[12:0];
        end
        if (at_region_credit) begin
          region_credit[channel] <= access_wdata[5:0];
        end
        if (at_tx_credit) begin
          tx_credit[channel] <= access_wdata[5:0];
        end
      end
    end
  end

  // counters, a write taking the written value plus the increment
  // The events are registered here first because their sources lie across the die; an increment
  // that meets a write one cycle later still adds to the written value.
  logic [COUNTERS-1:0] event_in;
  logic [COUNTERS-1:0] counter_event;
  logic [31:0]         written_plus_one;

  assign written_plus_one = access_wdata + 32'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_event <= '0;
    end else begin
      counter_event <= event_in;
    end
  end

  assign event_in = {ev_tx_underrun, ev_xbar_abort, ev_sd_full, ev_sd_insert, ev_link_reset,
                          ev_loss_of_sync, ev_drop_inactive, ev_drop_overrun, ev_drop_reserve,
                          ev_drop_mismatch, ev_drop_unmapped, ev_format_error, ev_crc_error,
                          ev_tx_frame, ev_rx_frame};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic written;

    assign written = write_commit && at_counter && (counter_index == i);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[i] <= 32'd0;
      end else if (written) begin
        counter[i] <= counter_event[i] ? written_plus_one : access_wdata;
      end else if (counter_event[i]) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end
  end

  // STATUS bit 6 holds a counted loss of sync until a STATUS read completes without error. A loss
  // counted in the clearing cycle keeps it set.
  localparam int LOSS_OF_SYNC_COUNTER = 23;

  logic link_lost;
  logic status_read;

  assign status_read = access_state == ACCESS_ACT && at_status && !plan_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_lost <= 1'b0;
    end else begin
      link_lost <= counter_event[LOSS_OF_SYNC_COUNTER] || (link_lost && !status_read);
    end
  end

  // Release 1.2: the metal revision comes from one tie cell a bit, so that a metal-only change
  // can step it by moving one connection
  logic [3:0] metal_revision;

  for (genvar b = 0; b < 4; b++) begin : g_metal_revision
    vce_tie_bit #(
      .VALUE (METAL_REVISION[b])
    ) u_bit (
      .value (metal_revision[b])
    );
  end

  // read data, the address decodes being exclusive
  logic [31:0] counter_read;

  assign counter_read = (counter_index < 5'(COUNTERS)) ? counter[counter_index] : 32'd0;

  always_comb begin
    read_data = ({32{at_id}} & BLOCK_ID) |
                ({32{at_revision}} & {16'd0, BASE_REVISION, 4'd0, metal_revision}) |
                ({32{at_control}} & {31'd0, enable}) |
                ({32{at_status}} & {25'd0, link_lost, cmap_busy, rx_in_sync, link_up, port_state}) |
                ({32{at_frame_words}} & {22'd0, frame_words}) |
                ({32{at_lp_config}} & {18'd0, lp_reserve, 5'd0, lp_channel}) |
                ({32{at_sd_threshold}} & {16'd0, sd_threshold}) |
                ({32{at_sd_age}} & {16'd0, sd_age}) |
                ({32{at_sd_control}} & {31'd0, sd_enable}) |
                ({32{at_wrr_weight}} & wrr_weight) |
                ({32{at_region_base}} & {19'd0, region_base[channel]}) |
                ({32{at_region_credit}} & {26'd0, region_credit[channel]}) |
                ({32{at_tx_credit}} & {26'd0, tx_credit[channel]}) |
                ({32{at_tx_credit_now}} & {26'd0, credit_now[channel]}) |
                ({32{at_counter}} & counter_read) |
                ({32{at_occupancy}} & {26'd0, occupancy[channel]}) |
                ({32{at_sd_entry}} & sd_entry);
  end

  // configuration outputs
  assign cfg_enable        = enable;
  assign cfg_frame_words   = frame_words;
  assign cfg_region_base   = region_base;
  assign cfg_region_credit = region_credit;
  assign cfg_lp_channel    = lp_channel;
  assign cfg_lp_reserve    = lp_reserve;
  assign cfg_sd_threshold  = sd_threshold;
  assign cfg_sd_age        = sd_age;
  assign cfg_sd_enable     = sd_enable;
  assign cfg_wrr_weight    = wrr_weight;
  assign cfg_tx_credit     = tx_credit;

endmodule
