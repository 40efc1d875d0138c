// Fast picker: age-ordered load entries in flops with a three-wide one-cycle select.
module ldq_fast_picker
  import ldq_pkg::*;
#(
  parameter int FAST_ENTRIES = 32
) (
  input  logic                                        clk,
  input  logic                                        rst,
  input  logic                                        scan_shift,
  input  logic [3:0]                                  group_te,

  input  logic [SLOW_BANKS-1:0]                       bank_busy,         // registered port
  input  logic                                        flush_valid,       // registered port
  input  logic                                        flush_thread,
  input  logic [ROB_ID_WIDTH-1:0]                     flush_rob_id,

  input  logic [1:0]                                  requeue_valid,
  input  ldq_load_t [1:0]                             requeue_load,
  output logic [1:0]                                  requeue_accept,
  input  logic [DISPATCH_WIDTH-1:0]                   fast_request,
  input  ldq_load_t [DISPATCH_WIDTH-1:0]              fast_load,
  output logic [DISPATCH_WIDTH-1:0]                   fast_accept,

  output logic [LOAD_PIPES-1:0]                       iss_valid,
  output ldq_load_t [LOAD_PIPES-1:0]                  iss_load,

  output logic [SLOW_BANKS-1:0][BANK_COUNT_WIDTH-1:0] bank_count,
  output logic [5:0]                                  kill_count,
  output logic [1:0]                                  issued_count,
  output logic [1:0]                                  requeued_count
);

  localparam int N = FAST_ENTRIES;
  localparam int WRITERS = 2 + DISPATCH_WIDTH;   // two requeue slots, then dispatch slots
  localparam int LEVELS = $clog2(N);
  localparam int PAIRS = SLOW_BANKS * (SLOW_BANKS - 1) / 2;
  localparam int PAIR_LOW [PAIRS] = '{0, 0, 0, 1, 1, 2};
  localparam int PAIR_HIGH [PAIRS] = '{1, 2, 3, 2, 3, 3};

  // STATE
  logic [N-1:0]                                valid_q;
  ldq_load_t [N-1:0]                           entry;
  logic [SLOW_BANKS-1:0][N-1:0]                candidate_q;       // oldest valid entry of each bank
  logic [SLOW_BANKS-1:0]                       candidate_valid_q;
  logic [PAIRS-1:0]                            candidate_order_q; // per bank pair: the higher bank's candidate is older
  logic [WRITERS-1:0]                          free_total_q;      // bit p: at least p + 1 entries free
  logic [LOAD_PIPES-1:0]                       iss_valid_q;
  ldq_load_t [LOAD_PIPES-1:0]                  iss_load_q;
  logic [SLOW_BANKS-1:0][BANK_COUNT_WIDTH-1:0] bank_count_q;
  logic [5:0]                                  kill_count_q;
  logic [1:0]                                  issued_count_q;
  logic [1:0]                                  requeued_count_q;
  logic [5:0]                                  free_count_q;

  // ENTRY DECODE
  logic [N-1:0]                 older [N];          // older[i][j]: entry j is older than entry i
  logic [SLOW_BANKS-1:0]        in_bank [N];
  logic [SLOW_BANKS-1:0][N-1:0] bank_valid;
  logic [N-1:0]                 killed;
  logic [N-1:0]                 free;

  for (genvar i = 0; i < N; i++) begin : g_decode
    assign in_bank[i] = SLOW_BANKS'(1) << entry[i].field[1:0];
    assign killed[i] = flush_valid & valid_q[i] & (entry[i].thread == flush_thread)
                       & rob_at_or_after(entry[i].rob_id, flush_rob_id);
    assign free[i] = ~valid_q[i];
    for (genvar b = 0; b < SLOW_BANKS; b++) begin : g_bank
      assign bank_valid[b][i] = valid_q[i] & in_bank[i][b];
    end
  end

  // SELECT
  // The oldest valid entry of each bank is held in candidate_q and the age
  // order of the four candidates in candidate_order_q, so the select only
  // drops the youngest of four live candidates. A flush clears every
  // candidate, which keeps killed loads out of the issue registers. The
  // candidates are rebuilt from the surviving entries in the next cycle, so
  // nothing issues for two cycles.
  logic [SLOW_BANKS-1:0]        live;
  logic                         all_live;
  logic [SLOW_BANKS-1:0]        youngest;
  logic [SLOW_BANKS-1:0]        bank_pick;
  logic [N-1:0]                 pick;

  assign live = candidate_valid_q & ~bank_busy & {SLOW_BANKS{~flush_valid}};
  assign all_live = &live;

  always_comb begin
    youngest = '1;
    for (int q = 0; q < PAIRS; q++) begin
      youngest[PAIR_LOW[q]] = youngest[PAIR_LOW[q]] & candidate_order_q[q];
      youngest[PAIR_HIGH[q]] = youngest[PAIR_HIGH[q]] & ~candidate_order_q[q];
    end
  end

  assign bank_pick = live & ~({SLOW_BANKS{all_live}} & youngest);

  always_comb begin
    pick = '0;
    for (int b = 0; b < SLOW_BANKS; b++) begin
      pick = pick | (candidate_q[b] & {N{bank_pick[b]}});
    end
  end

  // CANDIDATE PAYLOAD
  ldq_load_t [SLOW_BANKS-1:0]   candidate_load;

  always_comb begin
    for (int b = 0; b < SLOW_BANKS; b++) begin
      candidate_load[b] = '0;
      for (int i = 0; i < N; i++) begin
        candidate_load[b] = candidate_load[b] | ({$bits(ldq_load_t){candidate_q[b][i]}} & entry[i]);
      end
    end
  end

  // PIPE ASSIGNMENT
  // Pipe k carries bank k. Bank 3 takes the pipe of the dropped bank when all
  // four are live, and otherwise the lowest pipe whose own bank is idle.
  logic [LOAD_PIPES-1:0]        take_bank3;
  logic [LOAD_PIPES-1:0]        pipe_valid;
  ldq_load_t [LOAD_PIPES-1:0]   pipe_load;

  always_comb begin
    for (int k = 0; k < LOAD_PIPES; k++) begin
      logic lower_live;
      lower_live = 1'b1;
      for (int v = 0; v < k; v++) begin
        lower_live = lower_live & live[v];
      end
      take_bank3[k] = all_live ? youngest[k] : (live[3] & ~live[k] & lower_live);
      pipe_valid[k] = live[k] | (live[3] & lower_live);
      pipe_load[k] = take_bank3[k] ? candidate_load[3] : candidate_load[k];
    end
  end

  // FREE ENTRY RANK
  // Thermometer counts of free entries saturate at the number of writers.
  // Bit p of a count is set when at least p + 1 entries are free.
  function automatic logic [WRITERS-1:0] count_add(
    input logic [WRITERS-1:0] low,
    input logic [WRITERS-1:0] high
  );
    logic [WRITERS:0] low_ge;
    logic [WRITERS:0] high_ge;
    logic [WRITERS:0] sum_ge;
    low_ge = {low, 1'b1};
    high_ge = {high, 1'b1};
    sum_ge = '0;
    for (int k = 0; k <= WRITERS; k++) begin
      for (int m = 0; m <= k; m++) begin
        sum_ge[k] = sum_ge[k] | (low_ge[m] & high_ge[k-m]);
      end
    end
    return sum_ge[WRITERS:1];
  endfunction

  logic [WRITERS-1:0]           prefix [N];          // free entries up to and including entry i
  logic [WRITERS-1:0]           rank [N];            // free entries below entry i
  logic [WRITERS-1:0]           rank_onehot [N];

  for (genvar l = 0; l <= LEVELS; l++) begin : g_prefix
    localparam int SPAN = (1 << l) >> 1;    // distance to the partner at this level
    logic [WRITERS-1:0] sum [N];

    for (genvar i = 0; i < N; i++) begin : g_entry
      if (l == 0) begin : g_base
        assign sum[i] = {{(WRITERS-1){1'b0}}, free[i]};
      end else if (i >= SPAN) begin : g_combine
        assign sum[i] = count_add(g_prefix[l-1].sum[i-SPAN], g_prefix[l-1].sum[i]);
      end else begin : g_pass
        assign sum[i] = g_prefix[l-1].sum[i];
      end
    end
  end

  assign prefix = g_prefix[LEVELS].sum;

  for (genvar i = 0; i < N; i++) begin : g_rank
    if (i == 0) begin : g_first
      assign rank[i] = '0;
    end else begin : g_other
      assign rank[i] = prefix[i-1];
    end
    assign rank_onehot[i] = {rank[i][WRITERS-2:0], 1'b1} & ~rank[i];
  end

  // FREE COUNT
  // The accept answer comes from a registered count rather than from the rank
  // network, to keep it short for dispatch and the slow queue.
  logic [WRITERS-1:0]           free_total;

  assign free_total = free_total_q;

  // WRITE POSITIONS
  // Writers take positions in age order, requeue first, and position p goes to
  // the free entry of rank p. Lower entries therefore receive older loads.
  logic [WRITERS-1:0]           writer_request;
  ldq_load_t [WRITERS-1:0]      writer_load;
  logic [WRITERS-1:0]           position [WRITERS];  // one-hot
  logic [WRITERS-1:0]           writer_accept;
  ldq_load_t [WRITERS-1:0]      position_load;
  logic [WRITERS-1:0]           position_write;
  logic [SLOW_BANKS-1:0][WRITERS-1:0] position_bank_first;

  assign writer_request = {fast_request, requeue_valid};
  assign writer_load = {fast_load, requeue_load};

  always_comb begin
    logic [WRITERS-1:0] lower;           // bit k: at least k + 1 requests below writer w
    lower = '0;
    for (int w = 0; w < WRITERS; w++) begin
      position[w] = {lower[WRITERS-2:0], 1'b1} & ~lower;
      writer_accept[w] = writer_request[w] & free_total[0] & ~|(lower[WRITERS-2:0] & ~free_total[WRITERS-1:1]);
      lower = lower | ({lower[WRITERS-2:0], 1'b1} & {WRITERS{writer_request[w]}});
    end
    for (int p = 0; p < WRITERS; p++) begin
      position_load[p] = '0;
      position_write[p] = 1'b0;
      for (int w = 0; w < WRITERS; w++) begin
        position_load[p] = position_load[p]
                           | ({$bits(ldq_load_t){position[w][p] & writer_request[w]}} & writer_load[w]);
        position_write[p] = position_write[p] | (position[w][p] & writer_accept[w]);
      end
    end
    for (int b = 0; b < SLOW_BANKS; b++) begin
      logic seen;
      seen = 1'b0;
      position_bank_first[b] = '0;
      for (int w = 0; w < WRITERS; w++) begin
        if (writer_accept[w] & (writer_load[w].field[1:0] == b[1:0]) & ~seen) begin
          position_bank_first[b] = position[w];
        end
        seen = seen | (writer_request[w] & (writer_load[w].field[1:0] == b[1:0]));
      end
    end
  end

  assign requeue_accept = writer_accept[1:0];
  assign fast_accept = writer_accept[WRITERS-1:2];

  // ENTRY WRITE
  logic [N-1:0]                 write;
  ldq_load_t [N-1:0]            write_load;
  logic                         any_write;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      write[i] = free[i] & |(rank_onehot[i] & position_write);
      write_load[i] = '0;
      for (int p = 0; p < WRITERS; p++) begin
        write_load[i] = write_load[i] | ({$bits(ldq_load_t){rank_onehot[i][p]}} & position_load[p]);
      end
    end
  end

  assign any_write = |writer_accept;

  // NEXT CANDIDATES
  // A bank keeps its candidate until it issues. It then takes the oldest
  // remaining valid entry, or when there is none the oldest load written into
  // it this cycle, which is younger than every valid entry.
  logic [SLOW_BANKS-1:0][N-1:0] remaining;
  logic [SLOW_BANKS-1:0][N-1:0] remaining_older;      // some remaining entry is older than entry i
  logic [SLOW_BANKS-1:0][N-1:0] remaining_first;
  logic [SLOW_BANKS-1:0][N-1:0] candidate_older;      // the candidate is older than entry i
  logic [SLOW_BANKS-1:0][N-1:0] written_first;
  logic [SLOW_BANKS-1:0][N-1:0] candidate_next;
  logic [SLOW_BANKS-1:0]        candidate_valid_next;
  logic [SLOW_BANKS-1:0]        next_kept;
  logic [SLOW_BANKS-1:0]        next_remaining;
  logic [SLOW_BANKS-1:0]        next_written;

  for (genvar b = 0; b < SLOW_BANKS; b++) begin : g_candidate
    logic replace;

    assign remaining[b] = bank_valid[b] & ~(candidate_q[b] & {N{candidate_valid_q[b]}});

    for (genvar i = 0; i < N; i++) begin : g_entry
      assign remaining_older[b][i] = |(older[i] & remaining[b]);
      assign remaining_first[b][i] = remaining[b][i] & ~remaining_older[b][i];
      assign candidate_older[b][i] = |(older[i] & candidate_q[b]);
      assign written_first[b][i] = free[i] & |(rank_onehot[i] & position_bank_first[b]);
    end

    assign replace = bank_pick[b] | ~candidate_valid_q[b];
    assign next_kept[b] = ~replace;
    assign next_remaining[b] = replace & |remaining[b];
    assign next_written[b] = replace & ~|remaining[b] & |position_bank_first[b];
    assign candidate_next[b] = next_kept[b] ? candidate_q[b] :
                               next_remaining[b] ? remaining_first[b] : written_first[b];
    assign candidate_valid_next[b] = ~flush_valid & (next_kept[b] | next_remaining[b] | next_written[b]);
  end

  // NEXT CANDIDATE ORDER
  // The oldest remaining entry of a bank is older than an entry exactly when
  // any remaining entry is, so every case is read from the age matrix of this
  // cycle. New loads are younger than every valid entry and are ordered by
  // their write position among themselves.
  logic [PAIRS-1:0]             order_next;

  always_comb begin
    for (int q = 0; q < PAIRS; q++) begin
      int  low;
      int  high;
      logic kept_kept;
      logic kept_remaining;
      logic remaining_kept;
      logic remaining_remaining;
      logic written_written;
      low = PAIR_LOW[q];
      high = PAIR_HIGH[q];
      kept_kept = |(candidate_q[low] & candidate_older[high]);
      kept_remaining = |(candidate_q[low] & remaining_older[high]);
      remaining_kept = |(remaining_first[low] & candidate_older[high]);
      remaining_remaining = |(remaining_first[low] & remaining_older[high]);
      written_written = 1'b0;
      for (int p = 0; p < WRITERS; p++) begin
        for (int r = p + 1; r < WRITERS; r++) begin
          written_written = written_written | (position_bank_first[high][p] & position_bank_first[low][r]);
        end
      end
      order_next[q] = (next_kept[low] & next_kept[high] & kept_kept)
                      | (next_kept[low] & next_remaining[high] & kept_remaining)
                      | (next_remaining[low] & next_kept[high] & remaining_kept)
                      | (next_remaining[low] & next_remaining[high] & remaining_remaining)
                      | (next_written[low] & (next_kept[high] | next_remaining[high]))
                      | (next_written[low] & next_written[high] & written_written);
    end
  end

  // CONTROL FLOPS
  logic control_clk;

  ldq_icg #(.GROUP(0)) u_control_gate (
    .clk         (clk),
    .enable      (1'b1),
    .scan_shift  (scan_shift),
    .test_enable (group_te[0]),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      valid_q <= '0;
      candidate_valid_q <= '0;
      iss_valid_q <= '0;
    end else begin
      valid_q <= write | (valid_q & ~pick & ~killed);
      candidate_valid_q <= candidate_valid_next;
      iss_valid_q <= pipe_valid;
    end
  end

  // The candidates and their order need no reset because candidate_valid_q
  // guards them.
  always_ff @(posedge control_clk) begin
    candidate_q <= candidate_next;
    candidate_order_q <= order_next;
  end

  // ENTRY PAYLOAD
  // An entry's gate opens whenever the entry is free and some writer
  // requests, and the flops take write_load in every such cycle. The exact
  // write select runs through the free-entry prefix count and reached the
  // gate enable too late at the slow corner. A free entry that takes a load
  // without being written stays invalid, and nothing reads an invalid entry.
  logic [N-1:0]                 entry_open;

  assign entry_open = free & {N{|writer_request}};

  for (genvar i = 0; i < N; i++) begin : g_entry
    logic      entry_clk;
    ldq_load_t entry_q;

    ldq_icg #(.GROUP(i % 4)) u_entry_gate (
      .clk         (clk),
      .enable      (entry_open[i]),
      .scan_shift  (scan_shift),
      .test_enable (group_te[i % 4]),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= write_load[i];
    end

    assign entry[i] = entry_q;
  end

  // AGE MATRIX
  // Column j holds older_q[i] for every i < j: entry i is older than entry j.
  // A write of entry j makes it younger than every lower entry, and a write of
  // a lower entry alone makes that one younger.
  for (genvar j = 1; j < N; j++) begin : g_age_column
    logic         column_clk;
    logic [j-1:0] older_q;

    ldq_icg #(.GROUP(j % 4)) u_age_gate (
      .clk         (clk),
      .enable      (any_write),
      .scan_shift  (scan_shift),
      .test_enable (group_te[j % 4]),
      .gclk        (column_clk)
    );

    always_ff @(posedge column_clk) begin
      for (int i = 0; i < j; i++) begin
        if (write[j]) begin
          older_q[i] <= 1'b1;
        end else if (write[i]) begin
          older_q[i] <= 1'b0;
        end
      end
    end

    for (genvar i = 0; i < j; i++) begin : g_row
      assign older[i][j] = ~older_q[i];
      assign older[j][i] = older_q[i];
    end
  end

  for (genvar i = 0; i < N; i++) begin : g_age_diagonal
    assign older[i][i] = 1'b0;
  end

  // ISSUE REGISTERS
  logic issue_clk;

  ldq_icg #(.GROUP(1)) u_issue_gate (
    .clk         (clk),
    .enable      (|candidate_valid_q),
    .scan_shift  (scan_shift),
    .test_enable (group_te[1]),
    .gclk        (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    iss_load_q <= pipe_load;
  end

  assign iss_valid = iss_valid_q;
  assign iss_load = iss_load_q;

  // COUNTS
  // The occupancy and kill counts are summed over two cycles, in groups of
  // eight entries and then across the groups. The bank counts are therefore
  // two cycles old, and freed entries reach the free count two cycles late,
  // which only holds back writes.
  localparam int GROUPS = (N + 7) / 8;

  logic [SLOW_BANKS-1:0][GROUPS-1:0][3:0] bank_part_q;
  logic [SLOW_BANKS-1:0][1:0]   issue_part_q;
  logic [GROUPS-1:0][3:0]       kill_part_q;
  logic [SLOW_BANKS-1:0][GROUPS-1:0][3:0] bank_part_next;
  logic [SLOW_BANKS-1:0][1:0]   issue_part_next;
  logic [GROUPS-1:0][3:0]       kill_part_next;
  logic [SLOW_BANKS-1:0][BANK_COUNT_WIDTH-1:0] bank_count_next;
  logic [5:0]                   kill_count_next;
  logic [1:0]                   issued_count_next;
  logic [1:0]                   requeued_count_next;
  logic [2:0]                   written_count;
  logic [5:0]                   free_count_next;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [7:0] kill_group;
      kill_group = '0;
      for (int e = 0; e < 8; e++) begin
        if (8 * g + e < N) begin
          kill_group[e] = killed[8*g+e];
        end
      end
      kill_part_next[g] = 4'(count_ones(64'(kill_group)));
      for (int b = 0; b < SLOW_BANKS; b++) begin
        logic [7:0] bank_group;
        bank_group = '0;
        for (int e = 0; e < 8; e++) begin
          if (8 * g + e < N) begin
            bank_group[e] = bank_valid[b][8*g+e];
          end
        end
        bank_part_next[b][g] = 4'(count_ones(64'(bank_group)));
      end
    end
    for (int b = 0; b < SLOW_BANKS; b++) begin
      logic [2:0] issue_group;
      for (int k = 0; k < LOAD_PIPES; k++) begin
        issue_group[k] = iss_valid_q[k] & (iss_load_q[k].field[1:0] == b[1:0]);
      end
      issue_part_next[b] = 2'(count_ones(64'(issue_group)));
      bank_count_next[b] = BANK_COUNT_WIDTH'(issue_part_q[b]);
      for (int g = 0; g < GROUPS; g++) begin
        bank_count_next[b] = bank_count_next[b] + BANK_COUNT_WIDTH'(bank_part_q[b][g]);
      end
    end
    kill_count_next = '0;
    for (int g = 0; g < GROUPS; g++) begin
      kill_count_next = kill_count_next + 6'(kill_part_q[g]);
    end
    issued_count_next = 2'(count_ones(64'(pipe_valid)));
    requeued_count_next = 2'(count_ones(64'(requeue_accept)));
    written_count = 3'(count_ones(64'(writer_accept)));
  end

  assign free_count_next = free_count_q - 6'(written_count) + kill_count_q + 6'(issued_count_next);

  always_ff @(posedge control_clk) begin
    if (rst) begin
      free_count_q <= 6'(N);
      free_total_q <= '1;
      bank_part_q <= '0;
      issue_part_q <= '0;
      kill_part_q <= '0;
      bank_count_q <= '0;
      kill_count_q <= '0;
      issued_count_q <= '0;
      requeued_count_q <= '0;
    end else begin
      free_count_q <= free_count_next;
      for (int p = 0; p < WRITERS; p++) begin
        free_total_q[p] <= free_count_next >= 6'(p + 1);
      end
      bank_part_q <= bank_part_next;
      issue_part_q <= issue_part_next;
      kill_part_q <= kill_part_next;
      bank_count_q <= bank_count_next;
      kill_count_q <= kill_count_next;
      issued_count_q <= issued_count_next;
      requeued_count_q <= requeued_count_next;
    end
  end

  assign bank_count = bank_count_q;
  assign kill_count = kill_count_q;
  assign issued_count = issued_count_q;
  assign requeued_count = requeued_count_q;

endmodule
