// CFAR and mask detector of one lane, with its 17-bin window and flag pipeline.
module detector_lane (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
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
  logic        spectrum_open;
  logic        cut;
  logic        shift;

  // Idle steps stop once the next spectrum has begun. Idle entries then only ever sit between
  // two spectra, where the tags exclude them, and no flag depends on the bin timing.
  assign shift     = bin_valid || (flush_count != 4'd0 && idle_allowed);
  assign entry_tag = bin_first ? tag + 2'd1 : tag;

  // A spectrum cut by the ingress reset has no last bin, so no flush steps follow it and its last
  // entries wait ahead of the centre. The first bin of the next spectrum finds it still open and
  // drops those entries, so that no bin of a cut spectrum reaches the capture point. Only the cut
  // spectrum's own entries go: those that entered since its first bin, which are the entries with
  // no first-of-spectrum bin in front of them. No idle step enters while a spectrum is open, so
  // they are the newest entries, and bins of the spectrum before, still waiting to be judged, stay.
  assign cut = bin_valid && bin_first && spectrum_open;

  logic [CENTRE-1:0] open_entry;  // entry i entered since the open spectrum's first bin

  always_comb begin
    open_entry[0] = 1'b1;
    for (int i = 1; i < CENTRE; i++) open_entry[i] = open_entry[i-1] && !window_first[i-1];
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tag           <= '0;
      flush_count   <= '0;
      idle_allowed  <= 1'b0;
      spectrum_open <= 1'b0;
    end else begin
      if (bin_valid) tag <= entry_tag;
      if (bin_valid) spectrum_open <= !bin_last;

      // After a spectrum's last bin, eight shifts carry it to the centre
      if (bin_valid && bin_last)            flush_count <= 4'd8;
      else if (shift && flush_count != 4'd0) flush_count <= flush_count - 4'd1;

      if (bin_valid) idle_allowed <= bin_last;
    end
  end

  // The window and the neighbour flags load only on a shift, in under two cycles of five at the
  // full bin rate, so they run on a gated clock in place of hold multiplexers.
  logic window_clock;

  clock_gate u_window_gate (
    .clock       (clock),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clock (window_clock)
  );

  always_ff @(posedge window_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < SIZE; i++) window_valid[i] <= 1'b0;
    end else begin
      window_valid[0] <= bin_valid;
      for (int i = 1; i < SIZE; i++) window_valid[i] <= window_valid[i-1] && !(cut && i <= CENTRE && open_entry[i-1]);
    end
  end

  always_ff @(posedge window_clock) begin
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

  // Neighbour flags of the shifted window, so that J1 starts from flops
  logic [15:0] counted;
  logic [1:0]  centre_tag_next;

  function automatic int neighbour(input int i);
    return (i < CENTRE) ? i : i + 1;
  endfunction

  assign centre_tag_next = window_tag[CENTRE-1];

  always_ff @(posedge window_clock or negedge reset_n) begin
    if (!reset_n) begin
      counted <= '0;
    end else begin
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
      judge   <= shift && window_valid[CENTRE-1] && !(cut && open_entry[CENTRE-1]);
    end
  end

  // STAGE J1: NEIGHBOUR COUNT AND SUM
  // The sum, the product and the threshold keep the grouping of release 1.1, which had a register
  // between the groups, so that the unit proof meets the same operators in both. A sum regrouped
  // into one chain of 16 terms left that proof undecided.
  logic [4:0]  neighbour_count;
  logic [33:0] partial_sum [4];
  logic [35:0] neighbour_sum;

  always_comb begin
    neighbour_count = '0;
    for (int i = 0; i < SIZE - 1; i++) neighbour_count = neighbour_count + 5'(counted[i]);

    for (int group = 0; group < 4; group++) begin
      partial_sum[group] = '0;
      for (int k = 0; k < 4; k++) begin
        partial_sum[group] = partial_sum[group] +
                             (counted[4*group+k] ? 34'(window_average[neighbour(4*group+k)]) : 34'd0);
      end
    end

    neighbour_sum = 36'(partial_sum[0]) + 36'(partial_sum[1]) + 36'(partial_sum[2]) + 36'(partial_sum[3]);
  end

  logic        j1_step;
  logic        j1_judge;
  logic [4:0]  j1_count;
  logic [35:0] j1_sum;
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
    j1_sum     <= neighbour_sum;
    j1_average <= window_average[CENTRE];
    j1_above   <= window_above[CENTRE];
    j1_raw     <= window_raw[CENTRE];
    j1_bin     <= window_bin[CENTRE];
    j1_first   <= window_first[CENTRE];
    j1_last    <= window_last[CENTRE];
  end

  // STAGE J2: CENTRE PRODUCT
  logic        j2_step;
  logic        j2_judge;
  logic        j2_qualified;
  logic [35:0] j2_sum;
  logic [36:0] j2_product;   // a * n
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
    j2_qualified <= j1_above && j1_count != 5'd0;
    j2_sum       <= j1_sum;
    j2_product   <= 37'(34'(j1_average) * 34'(j1_count[1:0])) + {35'(j1_average) * 35'(j1_count[4:2]), 2'b00};
    j2_raw       <= j1_raw;
    j2_bin       <= j1_bin;
    j2_first     <= j1_first;
    j2_last      <= j1_last;
  end

  // STAGE J3: SCALED SUM AND COMPARE
  // Scale is read in this step, as before, so that a change of scale reaches the same bins
  logic [39:0] threshold_low;    // S * scale[3:0]
  logic [39:0] threshold_high;   // S * scale[7:4]
  logic [44:0] threshold;
  logic [44:0] centre_side;      // a * n * 16

  assign threshold_low  = 40'(j2_sum) * 40'(scale[3:0]);
  assign threshold_high = 40'(j2_sum) * 40'(scale[7:4]);
  assign threshold      = 45'(threshold_low) + {1'b0, threshold_high, 4'd0};
  assign centre_side    = {4'd0, j2_product, 4'd0};

  logic        j3_step;
  logic        j3_judge;
  logic        j3_flag;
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
    j3_flag  <= j2_qualified && centre_side > threshold;
    j3_raw   <= j2_raw;
    j3_bin   <= j2_bin;
    j3_first <= j2_first;
    j3_last  <= j2_last;
  end

  // STAGE J4: THE CAPTURE POINT
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      capture_step  <= 1'b0;
      capture_valid <= 1'b0;
      capture_flag  <= 1'b0;
    end else begin
      capture_step  <= j3_step;
      capture_valid <= j3_judge;
      capture_flag  <= j3_judge && j3_flag;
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
