module vce_slow_drain #(
  parameter int SD_ENTRIES = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             link_reset,
  input  logic             cfg_sd_enable,
  input  logic [15:0]      cfg_sd_age,

  input  logic             sd_lookup,
  input  logic [23:0]      sd_lookup_did,
  output logic             sd_hit,
  input  logic             sd_count_up,

  input  logic             sd_insert,
  input  logic [23:0]      sd_insert_did,
  input  logic [2:0]       sd_insert_channel,
  input  logic             sd_release,
  input  logic [23:0]      sd_release_did,

  input  logic             frame_done,
  input  logic [2:0]       frame_done_channel,
  input  logic [7:0][5:0]  occupancy,
  output logic             fence_open,

  input  logic [5:0]       sd_index,
  output logic [31:0]      sd_entry,

  output logic             ev_sd_insert,
  output logic             ev_sd_full
);

  localparam int N = SD_ENTRIES;

  // cycles from an entry's write until every frame looked up before it is counted in occupancy
  localparam int FENCE_DELAY = 3;

  typedef enum logic [1:0] {
    KEY_IDLE,
    KEY_RELEASE,
    KEY_INSERT
  } key_op_t;

  logic [N-1:0]        entry_valid;
  logic [N-1:0][23:0]  entry_did;
  logic [N-1:0][5:0]   entry_count;
  logic [N-1:0][15:0]  entry_expiry;
  logic [N-1:0]        entry_expired;

  // requests waiting for the comparator
  logic        release_pending;
  logic [23:0] release_did;
  logic        insert_pending;
  logic [23:0] insert_did;
  logic [2:0]  insert_channel;

  // one comparator: the classifier lookup first, then release, then insertion
  key_op_t     key_start;
  key_op_t     key_op;
  logic [23:0] key;
  logic [N-1:0] key_compare;
  logic [N-1:0] lookup_match;
  logic [N-1:0] key_match;
  logic        lookup_stage_b;
  logic        lookup_stage_c;

  always_comb begin
    key_start = KEY_IDLE;
    key       = sd_lookup_did;
    if (!sd_lookup && (key_op == KEY_IDLE)) begin
      if (release_pending) begin
        key_start = KEY_RELEASE;
        key       = release_did;
      end else if (insert_pending) begin
        key_start = KEY_INSERT;
        key       = insert_did;
      end
    end
  end

  for (genvar k = 0; k < N; k++) begin : g_compare
    assign key_compare[k] = entry_valid[k] && (entry_did[k] == key);
  end

  assign sd_hit = (lookup_match != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_match    <= '0;
      key_match       <= '0;
      key_op          <= KEY_IDLE;
      lookup_stage_b  <= 1'b0;
      lookup_stage_c  <= 1'b0;
      release_pending <= 1'b0;
      release_did     <= '0;
      insert_pending  <= 1'b0;
      insert_did      <= '0;
      insert_channel  <= '0;
    end else begin
      lookup_stage_b <= sd_lookup;
      lookup_stage_c <= lookup_stage_b;
      if (sd_lookup) begin
        lookup_match <= key_compare;
      end
      key_op <= key_start;
      if (key_start != KEY_IDLE) begin
        key_match <= key_compare;
      end

      if (link_reset) begin
        release_pending <= 1'b0;
      end else if (sd_release) begin
        release_pending <= 1'b1;
        release_did     <= sd_release_did;
      end else if (key_start == KEY_RELEASE) begin
        release_pending <= 1'b0;
      end

      if (sd_insert && cfg_sd_enable) begin
        insert_pending <= 1'b1;
        insert_did     <= sd_insert_did;
        insert_channel <= sd_insert_channel;
      end else if (key_start == KEY_INSERT) begin
        insert_pending <= 1'b0;
      end
    end
  end

  // removal, which waits while a lookup compares and while a key operation compares or holds a
  // match on the entry
  logic [N-1:0] removing;

  for (genvar k = 0; k < N; k++) begin : g_removal
    assign removing[k] = entry_valid[k] && entry_expired[k] && (entry_count[k] == 6'd0) && !sd_lookup
                       && !((key_start != KEY_IDLE) && key_compare[k])
                       && !((lookup_stage_b || lookup_stage_c) && lookup_match[k])
                       && !((key_op != KEY_IDLE) && key_match[k]);
  end

  // insertion result
  logic         insert_step;
  logic         insert_renew;
  logic         insert_new;
  logic         insert_full;
  logic [N-1:0] free_slot;
  logic [N-1:0] free_lowest;

  // lowest free entry, a cycle old, which holds because only insertions fill entries and they
  // are two cycles apart. An entry removed in the cycle of the compare counts as free.
  logic [N-1:0] free_below;

  always_comb begin
    free_below = '0;
    for (int k = 1; k < N; k++) begin
      free_below[k] = !entry_valid[k-1] || removing[k-1];
    end
    for (int step = 1; step < N; step = step * 2) begin
      for (int k = N - 1; k >= step; k--) begin
        free_below[k] = free_below[k] || free_below[k-step];
      end
    end
    free_lowest = (~entry_valid | removing) & ~free_below;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_slot <= '0;
    end else begin
      free_slot <= free_lowest;
    end
  end

  assign insert_step  = (key_op == KEY_INSERT);
  assign insert_renew = insert_step && (key_match != '0);
  assign insert_new   = insert_step && (key_match == '0) && (free_slot != '0);
  assign insert_full  = insert_step && (key_match == '0) && (free_slot == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_sd_insert <= 1'b0;
      ev_sd_full   <= 1'b0;
    end else begin
      ev_sd_insert <= insert_new;
      ev_sd_full   <= insert_full;
    end
  end

  // life in units of 64 cycles. An entry holds the unit in which it expires, the unit of its
  // write plus SD_AGE, and is compared in its own cycle of each unit; the result is applied in
  // the next cycle. A life is written from two registers loaded in the same cycle from the same
  // SD_AGE: the expiry sum, taken with the next cycle's unit so that it holds the current unit
  // plus SD_AGE, and the flag of a life of 0 units, which is over when written.
  logic [5:0]  age_slot;
  logic [15:0] age_unit;
  logic [15:0] age_expiry;
  logic        age_valid;
  logic [15:0] life_expiry;
  logic        life_over;
  logic [5:0]  check_slot;
  logic        check_hit;


  always_comb begin
    age_expiry = '0;
    age_valid  = 1'b0;
    for (int k = 0; k < N; k++) begin
      if (age_slot == 6'(k)) begin
        age_expiry = entry_expiry[k];
        age_valid  = entry_valid[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_slot   <= '0;
      age_unit   <= '0;
      check_slot  <= '0;
      check_hit   <= 1'b0;
      // a life of 0 units; no life is written in the first cycle after a core reset, since an
      // entry follows a stall count of at least one cycle
      life_expiry <= '0;
      life_over   <= 1'b1;
    end else begin
      life_expiry <= age_unit + cfg_sd_age + {15'd0, age_slot == 6'd63};
      life_over   <= (cfg_sd_age == 16'd0);
      age_slot   <= age_slot + 6'd1;
      if (age_slot == 6'd63) begin
        age_unit <= age_unit + 16'd1;
      end
      check_slot <= age_slot;
      check_hit  <= age_valid && (age_expiry == age_unit);
    end
  end

  logic [N-1:0] write_life_vector;

  assign write_life_vector = insert_new ? free_slot : (insert_renew ? key_match : '0);

  // entries
  for (genvar k = 0; k < N; k++) begin : g_entry
    logic write_new;
    logic write_life;
    logic life_fresh;
    logic expire;
    logic count_up;
    logic count_down;
    logic remove;

    assign write_new  = insert_new && free_slot[k];
    assign write_life = write_life_vector[k];
    assign expire     = check_hit && (check_slot == 6'(k)) && !life_fresh;
    assign count_up   = sd_count_up && lookup_match[k];
    assign count_down = (key_op == KEY_RELEASE) && key_match[k] && (entry_count[k] != 6'd0);
    assign remove     = removing[k];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[k]   <= 1'b0;
        entry_did[k]     <= '0;
        entry_count[k]   <= '0;
        entry_expiry[k]  <= '0;
        entry_expired[k] <= 1'b1;
        life_fresh       <= 1'b0;
      end else begin
        // a life written while the old one is being compared is not cut short
        life_fresh <= write_life;
        if (write_new) begin
          entry_valid[k] <= 1'b1;
          entry_did[k]   <= insert_did;
        end else if (remove) begin
          entry_valid[k] <= 1'b0;
        end

        if (write_life) begin
          entry_expiry[k]  <= life_expiry;
          entry_expired[k] <= life_over;
        end else if (expire) begin
          entry_expired[k] <= 1'b1;
        end

        if (link_reset) begin
          entry_count[k] <= '0;
        end else if (count_up && !count_down) begin
          entry_count[k] <= entry_count[k] + 6'd1;
        end else if (count_down && !count_up) begin
          entry_count[k] <= entry_count[k] - 6'd1;
        end
      end
    end
  end

  // fences on class channels
  logic [FENCE_DELAY-1:0]      fence_step;
  logic [FENCE_DELAY-1:0][2:0] fence_channel;
  logic [7:0][5:0]             fence_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fence_step    <= '0;
      fence_channel <= '0;
      fence_left    <= '0;
    end else if (link_reset) begin
      fence_step <= '0;
      fence_left <= '0;
    end else begin
      fence_step[0]    <= insert_new;
      fence_channel[0] <= insert_channel;
      for (int i = 1; i < FENCE_DELAY; i++) begin
        fence_step[i]    <= fence_step[i-1];
        fence_channel[i] <= fence_channel[i-1];
      end
      for (int c = 0; c < 8; c++) begin
        if (fence_step[FENCE_DELAY-1] && (fence_channel[FENCE_DELAY-1] == 3'(c))) begin
          fence_left[c] <= occupancy[c] - {5'd0, frame_done && (frame_done_channel == 3'(c)) && (occupancy[c] != 6'd0)};
        end else if (frame_done && (frame_done_channel == 3'(c)) && (fence_left[c] != 6'd0)) begin
          fence_left[c] <= fence_left[c] - 6'd1;
        end
      end
    end
  end

  // registered for the scheduler's grant path, so it opens two cycles after the entry is written
  logic fence_any;

  always_comb begin
    fence_any = (fence_step != '0);
    for (int c = 0; c < 8; c++) begin
      fence_any = fence_any || (fence_left[c] != 6'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fence_open <= 1'b0;
    end else begin
      fence_open <= fence_any && !link_reset;
    end
  end

  // table read for the registers
  always_comb begin
    sd_entry = '0;
    for (int k = 0; k < N; k++) begin
      if (sd_index == 6'(k)) begin
        sd_entry = {entry_valid[k], 1'b0, entry_count[k], entry_did[k]};
      end
    end
  end

endmodule
