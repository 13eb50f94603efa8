// Release 1.1 detector lane, renamed detector_lane_v1_1 to serve as the reference of the unit proof,
// with one rule added since: the first bin of a spectrum that follows a spectrum without its last
// bin drops the entries of that open spectrum ahead of the centre, those with no first-of-spectrum
// bin in front of them (the lines marked CUT).
module detector_lane_v1_1 (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [7:0]  scale,           // u4.4

  // Bins from the Welch stage
  input  logic        bin_valid,
  input  logic [31:0] bin_average,
  input  logic [31:0] bin_raw,
  input  logic [7:0]  bin_index,
  input  logic [15:0] bin_mask,
  input  logic        bin_first,
  input  logic        bin_last,

  // Capture point
  output logic        capture_step,    // the window shifted four cycles ago
  output logic        capture_valid,   // a bin was judged
  output logic        capture_flag,
  output logic [31:0] capture_raw,
  output logic [7:0]  capture_bin,
  output logic        capture_first,
  output logic        capture_last
);

  localparam int SIZE   = 17;
  localparam int CENTRE = 8;

  // MASK COMPARE ON ENTRY
  logic [15:0] average_code;
  logic        above_mask;

  power_code u_power_code (
    .value (bin_average),
    .code  (average_code)
  );

  assign above_mask = average_code > bin_mask;

  // WINDOW
  // Entries past the centre keep only what the neighbour sum needs. The single-bit entries are
  // packed vectors, indexed as the arrays are, so that each bit keeps its element's name.
  logic [SIZE-1:0]   window_valid;
  logic [31:0] window_average [SIZE];
  logic [1:0]  window_tag     [SIZE];
  logic [31:0] window_raw     [CENTRE+1];
  logic [7:0]  window_bin     [CENTRE+1];
  logic [CENTRE:0]   window_first;
  logic [CENTRE:0]   window_last;
  logic [CENTRE:0]   window_above;
  logic [1:0]  tag;
  logic [1:0]  entry_tag;
  logic [3:0]  flush_count;
  logic        idle_allowed;
  logic        spectrum_open;  // CUT
  logic        cut;            // CUT
  logic        shift;

  // Idle steps stop once the next spectrum has begun. Idle entries then only ever sit between
  // two spectra, where the tags exclude them, and no flag depends on the bin timing.
  assign shift     = bin_valid || (flush_count != 4'd0 && idle_allowed);
  assign entry_tag = bin_first ? tag + 2'd1 : tag;
  assign cut       = bin_valid && bin_first && spectrum_open;  // CUT

  logic [CENTRE-1:0] open_entry;                                // CUT
  always_comb begin                                             // CUT
    open_entry[0] = 1'b1;                                       // CUT
    for (int i = 1; i < CENTRE; i++)                            // CUT
      open_entry[i] = open_entry[i-1] && !window_first[i-1];    // CUT
  end                                                           // CUT

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tag          <= '0;
      flush_count  <= '0;
      idle_allowed <= 1'b0;
      spectrum_open <= 1'b0;  // CUT
      for (int i = 0; i < SIZE; i++) window_valid[i] <= 1'b0;
    end else begin
      if (bin_valid) tag <= entry_tag;
      if (bin_valid) spectrum_open <= !bin_last;  // CUT

      // After a spectrum's last bin, eight shifts carry it to the centre
      if (bin_valid && bin_last)            flush_count <= 4'd8;
      else if (shift && flush_count != 4'd0) flush_count <= flush_count - 4'd1;

      if (bin_valid) idle_allowed <= bin_last;

      if (shift) begin
        window_valid[0] <= bin_valid;
        for (int i = 1; i < SIZE; i++) window_valid[i] <= window_valid[i-1] && !(cut && i <= CENTRE && open_entry[i-1]);  // CUT
      end
    end
  end

  always_ff @(posedge clock) begin
    if (shift) begin
      window_average[0] <= bin_average;
      window_tag[0]     <= entry_tag;
      window_raw[0]     <= bin_raw;
      window_bin[0]     <= bin_index;
      window_first[0]   <= bin_first;
      window_last[0]    <= bin_last;
      window_above[0]   <= above_mask;
      for (int i = 1; i < SIZE; i++) begin
        window_average[i] <= window_average[i-1];
        window_tag[i]     <= window_tag[i-1];
      end
      for (int i = 1; i <= CENTRE; i++) begin
        window_raw[i]   <= window_raw[i-1];
        window_bin[i]   <= window_bin[i-1];
        window_first[i] <= window_first[i-1];
        window_last[i]  <= window_last[i-1];
        window_above[i] <= window_above[i-1];
      end
    end
  end

  // Neighbour flags of the shifted window, so that J1 starts from flops
  logic [15:0] counted;
  logic [1:0]  centre_tag_next;

  function automatic int neighbour(input int i);
    return (i < CENTRE) ? i : i + 1;
  endfunction

  assign centre_tag_next = window_tag[CENTRE-1];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      counted <= '0;
    end else if (shift) begin
      counted[0] <= bin_valid && entry_tag == centre_tag_next;
      for (int i = 1; i < SIZE - 1; i++) begin
        counted[i] <= window_valid[neighbour(i)-1] && window_tag[neighbour(i)-1] == centre_tag_next;
      end
    end
  end

  // A new centre after each shift
  logic shifted;
  logic judge;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      shifted <= 1'b0;
      judge   <= 1'b0;
    end else begin
      shifted <= shift;
      judge   <= shift && window_valid[CENTRE-1] && !(cut && open_entry[CENTRE-1]);  // CUT
    end
  end

  // STAGE J1: NEIGHBOUR COUNT AND PARTIAL SUMS
  logic [4:0]  neighbour_count;
  logic [33:0] partial_sum [4];

  always_comb begin
    neighbour_count = '0;
    for (int i = 0; i < SIZE - 1; i++) neighbour_count = neighbour_count + 5'(counted[i]);

    for (int group = 0; group < 4; group++) begin
      partial_sum[group] = '0;
      for (int k = 0; k < 4; k++) begin
        if (counted[4*group+k]) partial_sum[group] = partial_sum[group] + 34'(window_average[neighbour(4*group+k)]);
      end
    end
  end

  logic        j1_step;
  logic        j1_judge;
  logic [4:0]  j1_count;
  logic [33:0] j1_partial [4];
  logic [31:0] j1_average;
  logic        j1_above;
  logic [31:0] j1_raw;
  logic [7:0]  j1_bin;
  logic        j1_first;
  logic        j1_last;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      j1_step  <= 1'b0;
      j1_judge <= 1'b0;
    end else begin
      j1_step  <= shifted;
      j1_judge <= judge;
    end
  end

  always_ff @(posedge clock) begin
    j1_count   <= neighbour_count;
    j1_partial <= partial_sum;
    j1_average <= window_average[CENTRE];
    j1_above   <= window_above[CENTRE];
    j1_raw     <= window_raw[CENTRE];
    j1_bin     <= window_bin[CENTRE];
    j1_first   <= window_first[CENTRE];
    j1_last    <= window_last[CENTRE];
  end

  // STAGE J2: SUM AND CENTRE PRODUCT IN TWO PARTS
  logic        j2_step;
  logic        j2_judge;
  logic        j2_qualified;
  logic [35:0] j2_sum;
  logic [33:0] j2_product_low;    // a * n[1:0]
  logic [34:0] j2_product_high;   // a * n[4:2]
  logic [31:0] j2_raw;
  logic [7:0]  j2_bin;
  logic        j2_first;
  logic        j2_last;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      j2_step  <= 1'b0;
      j2_judge <= 1'b0;
    end else begin
      j2_step  <= j1_step;
      j2_judge <= j1_judge;
    end
  end

  always_ff @(posedge clock) begin
    j2_qualified    <= j1_above && j1_count != 5'd0;
    j2_sum          <= 36'(j1_partial[0]) + 36'(j1_partial[1]) + 36'(j1_partial[2]) + 36'(j1_partial[3]);
    j2_product_low  <= 34'(j1_average) * 34'(j1_count[1:0]);
    j2_product_high <= 35'(j1_average) * 35'(j1_count[4:2]);
    j2_raw          <= j1_raw;
    j2_bin          <= j1_bin;
    j2_first        <= j1_first;
    j2_last         <= j1_last;
  end

  // STAGE J3: SCALED SUM IN TWO PARTS
  logic        j3_step;
  logic        j3_judge;
  logic        j3_qualified;
  logic [39:0] j3_threshold_low;    // S * scale[3:0]
  logic [39:0] j3_threshold_high;   // S * scale[7:4]
  logic [36:0] j3_product;
  logic [31:0] j3_raw;
  logic [7:0]  j3_bin;
  logic        j3_first;
  logic        j3_last;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      j3_step  <= 1'b0;
      j3_judge <= 1'b0;
    end else begin
      j3_step  <= j2_step;
      j3_judge <= j2_judge;
    end
  end

  always_ff @(posedge clock) begin
    j3_qualified      <= j2_qualified;
    j3_threshold_low  <= 40'(j2_sum) * 40'(scale[3:0]);
    j3_threshold_high <= 40'(j2_sum) * 40'(scale[7:4]);
    j3_product        <= 37'(j2_product_low) + {j2_product_high, 2'b00};
    j3_raw            <= j2_raw;
    j3_bin            <= j2_bin;
    j3_first          <= j2_first;
    j3_last           <= j2_last;
  end

  // STAGE J4: COMPARE, THE CAPTURE POINT
  logic [44:0] centre_side;
  logic [44:0] threshold;

  assign centre_side = {4'd0, j3_product, 4'd0};
  assign threshold   = 45'(j3_threshold_low) + {1'b0, j3_threshold_high, 4'd0};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      capture_step  <= 1'b0;
      capture_valid <= 1'b0;
      capture_flag  <= 1'b0;
    end else begin
      capture_step  <= j3_step;
      capture_valid <= j3_judge;
      capture_flag  <= j3_judge && j3_qualified && centre_side > threshold;
    end
  end

  always_ff @(posedge clock) begin
    capture_raw   <= j3_raw;
    capture_bin   <= j3_bin;
    capture_first <= j3_first;
    capture_last  <= j3_last;
  end

  // Every shift reaches the capture point exactly four cycles later
  assert property (@(posedge clock) disable iff (!reset_n) $past(shifted, 4) |-> capture_step);

endmodule
