// Search unit bench

module imd_search_tb #(
  parameter int LANES = imd_pkg::LANES,
  parameter int REF_DELAY = 3,

  // a slot's arrays and modes are stable from this many cycles after its block first shows on blk_*
  parameter int SLOT_LEAD = 4
);

  import imd_pkg::*;
  import imd_unit_ref_pkg::*;

  localparam int ROUNDS = (NUM_CANDS + LANES - 1) / LANES;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  // run settings
  int blocks = 200;
  int rank_ready_percent = 100;
  int res_ready_percent = 100;
  int release_delay = 4;
  int long_percent = 40;
  int reset_at = -1;
  int seed = 1;

  // design ports
  logic                             blk_valid;
  logic                             blk_ready;
  logic [1:0]                       blk_slot;
  block_id_t                        blk_id;
  logic [15:0]                      blk_lambda;
  logic                             blk_last;
  logic [REF_LEN*SAMPLE_BITS-1:0]   slot_ref [4];
  logic [SAMPLE_BITS-1:0]           slot_dc [4];
  logic [6:0]                       slot_mode_left [4];
  logic [6:0]                       slot_mode_above [4];
  logic                             orig_rd_en;
  logic [7:0]                       orig_rd_addr;
  logic [TILE_BITS-1:0]             orig_rd_data;
  logic                             rank_valid;
  logic                             rank_ready;
  logic [95:0]                      rank_data;
  logic                             rank_last;
  logic [17:0]                      rank_info;
  logic                             res_valid;
  logic                             res_ready;
  logic [1:0]                       res_slot;
  block_id_t                        res_id;
  logic [4:0]                       res_cand [3];

  imd_search #(
    .LANES (LANES)
  ) dut (
    .clk             (clk),
    .rst             (rst),
    .port_rst        (rst),
    .blk_valid       (blk_valid),
    .blk_ready       (blk_ready),
    .blk_slot        (blk_slot),
    .blk_id          (blk_id),
    .blk_lambda      (blk_lambda),
    .blk_last        (blk_last),
    .slot_ref        (slot_ref),
    .slot_dc         (slot_dc),
    .slot_mode_left  (slot_mode_left),
    .slot_mode_above (slot_mode_above),
    .orig_rd_en      (orig_rd_en),
    .orig_rd_addr    (orig_rd_addr),
    .orig_rd_data    (orig_rd_data),
    .rank_valid      (rank_valid),
    .rank_ready      (rank_ready),
    .rank_data       (rank_data),
    .rank_last       (rank_last),
    .rank_info       (rank_info),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_slot        (res_slot),
    .res_id          (res_id),
    .res_cand        (res_cand)
  );

  // blocks of the reference model, with its ranking
  logic [1127:0] model_blocks [4096];
  logic [95:0]   model_rank [$];
  bit            from_model = 1'b0;
  string         case_dir;

  // original buffer with its read latency
  logic [TILE_BITS-1:0] ctu [256];
  logic [TILE_BITS-1:0] orig_stage;

  always @(posedge clk) begin
    orig_stage <= orig_rd_en ? ctu[orig_rd_addr] : 'x;
    orig_rd_data <= orig_stage;
  end

  // blocks in the order they were handed over
  typedef struct {
    logic [1:0]                      slot;
    block_id_t                       id;
    int                              lambda;
    int                              left;
    int                              above;
    logic                            last;
    logic [REF_LEN*SAMPLE_BITS-1:0]  ref_array;
    logic [SAMPLE_BITS-1:0]          dc;
    int                              accepted;
  } block_t;

  block_t  sent [$];
  int      errors = 0;
  int      cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // lane inputs from the issue in use
  logic [LANES-1:0]                issue_valid;
  logic [6:0]                      issue_mode [LANES];
  logic [REF_LEN*SAMPLE_BITS-1:0]  issue_ref;
  logic [SAMPLE_BITS-1:0]          issue_dc;
  logic [2:0]                      issue_log2w;
  logic [2:0]                      issue_log2h;
  logic [2:0]                      issue_tx;
  logic [2:0]                      issue_ty;
  logic [1:0]                      issue_slot;
  logic [4:0]                      issue_round;

  // one block at a time
  if (LANES == 1) begin : g_one_block
    assign issue_valid = dut.lane_valid;
    assign issue_ref = dut.lane_ref;
    assign issue_dc = dut.lane_dc;
    assign issue_log2w = dut.lane_log2w;
    assign issue_log2h = dut.lane_log2h;
    assign issue_tx = dut.lane_tx;
    assign issue_ty = dut.lane_ty;
    assign issue_slot = dut.lane_slot;
    assign issue_round = dut.lane_round;
    for (genvar i = 0; i < LANES; i++) begin : g_mode
      assign issue_mode[i] = dut.lane_mode[i];
    end

  // blocks interleaved between rounds
  end else begin : g_interleaved
    assign issue_valid = dut.g_rounds.u_rounds.lane_valid;
    assign issue_ref = dut.g_rounds.u_rounds.lane_ref;
    assign issue_dc = dut.g_rounds.u_rounds.lane_dc;
    assign issue_log2w = dut.g_rounds.u_rounds.lane_log2w;
    assign issue_log2h = dut.g_rounds.u_rounds.lane_log2h;
    assign issue_tx = dut.g_rounds.u_rounds.lane_tx;
    assign issue_ty = dut.g_rounds.u_rounds.lane_ty;
    assign issue_slot = dut.g_rounds.u_rounds.lane_slot;
    assign issue_round = dut.g_rounds.u_rounds.lane_round;
    for (genvar i = 0; i < LANES; i++) begin : g_mode
      assign issue_mode[i] = dut.g_rounds.u_rounds.lane_mode[i];
    end
  end

  // each slot's block, round and next tile
  int slot_block [4] = '{-1, -1, -1, -1};
  int slot_round [4] = '{0, 0, 0, 0};
  int slot_tile [4] = '{0, 0, 0, 0};
  int admitted = 0;
  int waiting [$];
  int running_slot = -1;
  int previous_block = -1;

  // blocks in the order they finish their last round
  int res_order [$];
  int rank_order [$];

  // tiles on their way through the prediction lanes
  typedef struct {
    int block;
    int slot;
    int round;
    int tile;
  } tile_t;

  tile_t issued [$];

  int busy_cycles = 0;
  int first_issue = -1;
  int last_issue = 0;
  int round_starts = 0;
  int contested = 0;
  int most_waiting = 0;
  int overtaken = 0;

  function automatic int tiles_wide(input int shape);
    return 1 << (int'(shape_log2w(4'(shape))) - 2);
  endfunction

  function automatic int tiles_high(input int shape);
    return 1 << (int'(shape_log2h(4'(shape))) - 2);
  endfunction

  function automatic block_id_t random_block();
    block_id_t id;
    int        shape;
    int        long_shape;
    long_shape = ($urandom % 100) < long_percent;
    if (long_shape) begin
      shape = $urandom % 6;
    end else begin
      shape = 6 + $urandom % 8;
    end
    id.tag = 6'($urandom);
    id.shape = 4'(shape);
    id.bx = 4'(tiles_wide(shape) * ($urandom % (16 / tiles_wide(shape))));
    id.by = 4'(tiles_high(shape) * ($urandom % (16 / tiles_high(shape))));
    return id;
  endfunction

  function automatic int random_mode();
    case ($urandom % 4)
      0: return 0;
      1: return int'(cand_mode(5'($urandom % NUM_CANDS)));
      default: return $urandom % 67;
    endcase
  endfunction

  // neighbour and finalist sides: offer a block, fill its slot SLOT_LEAD cycles after it shows,
  // take its result, release the slot. The slot holds noise before the fill and after the release.
  logic [3:0] slot_busy;
  int         offered;
  int         release_time [4];
  int         taken = 0;

  logic [REF_LEN*SAMPLE_BITS-1:0] fill_ref [4];
  logic [SAMPLE_BITS-1:0]         fill_dc [4];
  logic [6:0]                     fill_left [4];
  logic [6:0]                     fill_above [4];
  int                             fill_time [4] = '{-1, -1, -1, -1};
  int                             stable_from [4] = '{-1, -1, -1, -1};

  task automatic fill_noise(input int slot);
    for (int i = 0; i < REF_LEN; i++) begin
      slot_ref[slot][SAMPLE_BITS*i +: SAMPLE_BITS] <= SAMPLE_BITS'($urandom);
    end
    slot_dc[slot] <= SAMPLE_BITS'($urandom);
    slot_mode_left[slot] <= 7'($urandom);
    slot_mode_above[slot] <= 7'($urandom);
  endtask

  always @(posedge clk) begin
    if (rst) begin
      blk_valid <= 1'b0;
      res_ready <= 1'b0;
      slot_busy <= '0;
      offered <= 0;
      for (int s = 0; s < 4; s++) begin
        release_time[s] <= -1;
      end
    end else begin
      logic [3:0] busy;
      busy = slot_busy;

      for (int s = 0; s < 4; s++) begin
        if (fill_time[s] == cycle) begin
          slot_ref[s] <= fill_ref[s];
          slot_dc[s] <= fill_dc[s];
          slot_mode_left[s] <= fill_left[s];
          slot_mode_above[s] <= fill_above[s];
          stable_from[s] <= cycle + 1;
          fill_time[s] = -1;
        end
      end

      for (int s = 0; s < 4; s++) begin
        if (release_time[s] >= 0 && cycle >= release_time[s]) begin
          busy[s] = 1'b0;
          release_time[s] <= -1;
          stable_from[s] <= -1;
          fill_noise(s);
        end
      end

      if (blk_valid && blk_ready) begin
        block_t entry;
        entry.slot = blk_slot;
        entry.id = blk_id;
        entry.lambda = int'(blk_lambda);
        entry.left = int'(fill_left[blk_slot]);
        entry.above = int'(fill_above[blk_slot]);
        entry.last = blk_last;
        entry.ref_array = fill_ref[blk_slot];
        entry.dc = fill_dc[blk_slot];
        entry.accepted = cycle;
        sent.push_back(entry);
        blk_valid <= 1'b0;
      end else if (!blk_valid && offered < blocks && busy != 4'b1111) begin
        int slot;
        slot = 0;
        while (busy[slot]) begin
          slot++;
        end
        busy[slot] = 1'b1;
        if (from_model) begin
          logic [1127:0] line;
          line = model_blocks[offered];
          fill_ref[slot] = line[969:0];
          fill_dc[slot] = line[979:970];
          blk_id <= '{tag: line[997:992], shape: line[983:980], bx: line[987:984], by: line[991:988]};
          blk_lambda <= line[1013:998];
          fill_left[slot] = line[1020:1014];
          fill_above[slot] = line[1027:1021];
          blk_last <= line[1028];
          model_rank.push_back(line[1124:1029]);
        end else begin
          for (int i = 0; i < REF_LEN; i++) begin
            fill_ref[slot][SAMPLE_BITS*i +: SAMPLE_BITS] = SAMPLE_BITS'($urandom);
          end
          fill_dc[slot] = SAMPLE_BITS'($urandom);
          blk_id <= random_block();
          blk_lambda <= ($urandom % 8 == 0) ? 16'hffff : 16'($urandom % 4096);
          fill_left[slot] = 7'(random_mode());
          fill_above[slot] = 7'(random_mode());
          blk_last <= ($urandom % 5) == 0;
        end
        fill_noise(slot);
        fill_time[slot] = cycle + SLOT_LEAD;
        blk_valid <= 1'b1;
        blk_slot <= 2'(slot);
        offered <= offered + 1;
      end

      slot_busy <= busy;

      res_ready <= ($urandom % 100) < res_ready_percent;
      if (res_valid && res_ready) begin
        int cand [3];
        int value [3];
        int index;
        int block;

        // find the finished block that the result names
        index = -1;
        foreach (res_order[n]) begin
          if (index < 0 && sent[res_order[n]].slot == res_slot && sent[res_order[n]].id == res_id) begin
            index = n;
          end
        end

        if (index < 0) begin
          $error("cycle %0d: result for slot %0d id %h, which no finished block awaits", cycle, res_slot, res_id);
          errors++;
        end else begin
          block = res_order[index];
          if (index != 0) begin
            $error("block %0d: result ahead of block %0d, which finished first", block, res_order[0]);
            errors++;
          end
          res_order.delete(index);
          expected_best(block, cand, value);
          if (int'(res_cand[0]) != cand[0] || int'(res_cand[1]) != cand[1] || int'(res_cand[2]) != cand[2]) begin
            $error("block %0d: result slot %0d candidates %0d %0d %0d, expected %0d %0d %0d", block, res_slot,
                   res_cand[0], res_cand[1], res_cand[2], cand[0], cand[1], cand[2]);
            errors++;
          end
        end
        release_time[res_slot] <= cycle + release_delay;
        taken <= taken + 1;
      end
    end
  end

  // lane arrays, due REF_DELAY cycles after their tile
  typedef struct {
    int                              due;
    int                              block;
    int                              slot;
    logic [REF_LEN*SAMPLE_BITS-1:0]  ref_array;
    logic [SAMPLE_BITS-1:0]          dc;
  } array_t;

  array_t arrays [$];

  always @(posedge clk) begin
    if (!rst && arrays.size() != 0 && arrays[0].due == cycle) begin
      array_t entry;
      entry = arrays.pop_front();
      if (stable_from[entry.slot] < 0 || cycle < stable_from[entry.slot]) begin
        $error("block %0d: lane reads slot %0d in cycle %0d, outside its stable time from cycle %0d", entry.block,
               entry.slot, cycle, stable_from[entry.slot]);
        errors++;
      end
      if (issue_ref != entry.ref_array || issue_dc != entry.dc) begin
        $error("block %0d: lane reference array is not the slot's", entry.block);
        errors++;
      end
    end
  end

  // Block a takes the lanes ahead of block b: a CTU's last block after every other, then the
  // smaller shape (higher index), then the block accepted first.
  function automatic bit goes_first(input int a, input int b);
    if (sent[a].last != sent[b].last) begin
      return !sent[a].last;
    end else if (sent[a].id.shape != sent[b].id.shape) begin
      return sent[a].id.shape > sent[b].id.shape;
    end else begin
      return a < b;
    end
  endfunction

  // The one-lane issue keeps its block for all rounds and then takes the oldest.
  function automatic int expected_pick();
    int pick;
    if (LANES == 1) begin
      foreach (waiting[w]) begin
        if (waiting[w] == previous_block) begin
          return previous_block;
        end
      end
      return waiting[0];
    end
    pick = waiting[0];
    foreach (waiting[w]) begin
      if (goes_first(waiting[w], pick)) begin
        pick = waiting[w];
      end
    end
    return pick;
  endfunction

  function automatic string waiting_list();
    string text;
    text = "";
    foreach (waiting[w]) begin
      int b;
      b = waiting[w];
      text = {text, $sformatf(" %0d(slot %0d shape %0d round %0d last %0b)", b, sent[b].slot, sent[b].id.shape,
                              slot_round[sent[b].slot], sent[b].last)};
    end
    return text;
  endfunction

  // Each view shows the tile picked in the cycle before. Blocks accepted up to that cycle can
  // take it, so admit a block only once the cycle counter has passed its acceptance.
  always @(posedge clk) begin
    if (rst) begin
      waiting.delete();
      issued.delete();
      admitted = sent.size();
      running_slot = -1;
      previous_block = -1;
      for (int s = 0; s < 4; s++) begin
        slot_block[s] = -1;
      end
    end else begin

      // admit accepted blocks
      while (admitted < sent.size() && sent[admitted].accepted < cycle) begin
        int s;
        s = int'(sent[admitted].slot);
        if (slot_block[s] >= 0) begin
          $error("block %0d: accepted into slot %0d, still held by block %0d", admitted, s, slot_block[s]);
          errors++;
        end
        slot_block[s] = admitted;
        slot_round[s] = 0;
        slot_tile[s] = 0;
        waiting.push_back(admitted);
        admitted++;
      end

      if (issue_valid[0]) begin
        int slot;
        int block;
        slot = int'(issue_slot);
        block = slot_block[slot];
        busy_cycles++;
        if (first_issue < 0) begin
          first_issue = cycle;
        end
        last_issue = cycle;

        if (block < 0) begin
          $error("cycle %0d: tile for slot %0d, which holds no waiting block", cycle, slot);
          errors++;
          running_slot = -1;
        end else begin
          block_t entry;
          int     shape;
          int     tiles;
          int     tx;
          int     ty;
          entry = sent[block];
          shape = int'(entry.id.shape);
          tiles = tiles_wide(shape) * tiles_high(shape);

          // check that a running round keeps the lanes
          if (running_slot >= 0 && running_slot != slot) begin
            $error("cycle %0d: block %0d round %0d cut after tile %0d by block %0d", cycle, slot_block[running_slot],
                   slot_round[running_slot], slot_tile[running_slot], block);
            errors++;
          end

          // check the choice at a round start
          if (running_slot != slot) begin
            int pick;
            pick = expected_pick();
            round_starts++;
            if (waiting.size() > 1) begin
              contested++;
            end
            if (waiting.size() > most_waiting) begin
              most_waiting = waiting.size();
            end
            if (pick != waiting[0] && LANES > 1) begin
              overtaken++;
            end
            if (slot_tile[slot] != 0) begin
              $error("block %0d: round %0d resumes at tile %0d", block, slot_round[slot], slot_tile[slot]);
              errors++;
            end
            if (block != pick) begin
              $error("cycle %0d: round %0d of block %0d starts, expected round %0d of block %0d; waiting:%s", cycle,
                     slot_round[slot], block, slot_round[sent[pick].slot], pick, waiting_list());
              errors++;
            end
          end

          // check the round order
          if (int'(issue_round) != slot_round[slot]) begin
            $error("block %0d: round %0d on the lanes, expected round %0d", block, issue_round, slot_round[slot]);
            errors++;
          end

          // check candidates and tile
          for (int i = 0; i < LANES; i++) begin
            int cand;
            cand = slot_round[slot] * LANES + i;
            if (issue_valid[i] != (cand < NUM_CANDS)) begin
              $error("block %0d round %0d lane %0d valid %0b", block, slot_round[slot], i, issue_valid[i]);
              errors++;
            end else if (cand < NUM_CANDS && issue_mode[i] != cand_mode(5'(cand))) begin
              $error("block %0d lane %0d mode %0d, expected %0d", block, i, issue_mode[i], cand_mode(5'(cand)));
              errors++;
            end
          end

          tx = slot_tile[slot] % tiles_wide(shape);
          ty = slot_tile[slot] / tiles_wide(shape);
          if (int'(issue_tx) != tx || int'(issue_ty) != ty
              || issue_log2w != shape_log2w(entry.id.shape) || issue_log2h != shape_log2h(entry.id.shape)) begin
            $error("block %0d round %0d tile %0d: lane tile (%0d,%0d) size %0d/%0d", block, slot_round[slot],
                   slot_tile[slot], issue_tx, issue_ty, issue_log2w, issue_log2h);
            errors++;
          end

          arrays.push_back('{due: cycle + REF_DELAY, block: block, slot: slot, ref_array: entry.ref_array,
                             dc: entry.dc});
          issued.push_back('{block: block, slot: slot, round: slot_round[slot], tile: slot_tile[slot]});

          // step to the next tile, round or block
          previous_block = block;
          slot_tile[slot]++;
          if (slot_tile[slot] == tiles) begin
            slot_tile[slot] = 0;
            slot_round[slot]++;
            running_slot = -1;
            if (slot_round[slot] == ROUNDS) begin
              foreach (waiting[w]) begin
                if (waiting[w] == block) begin
                  waiting.delete(w);
                  break;
                end
              end
              slot_block[slot] = -1;
              res_order.push_back(block);
              rank_order.push_back(block);
            end
          end else begin
            running_slot = slot;
          end
        end

      end else begin
        if (running_slot >= 0) begin
          $error("cycle %0d: block %0d round %0d stops after tile %0d", cycle, slot_block[running_slot],
                 slot_round[running_slot], slot_tile[running_slot]);
          errors++;
          running_slot = -1;
        end
        if (LANES > 1 && waiting.size() != 0) begin
          $error("cycle %0d: lanes idle with blocks waiting:%s", cycle, waiting_list());
          errors++;
        end
      end
    end
  end

  // SATD of every lane output, for the block that its tile belongs to
  int costs [int];

  always @(posedge clk) begin
    if (!rst && dut.pred_valid[0]) begin
      if (issued.size() == 0) begin
        $error("cycle %0d: lane output without a tile issued", cycle);
        errors++;
      end else begin
        tile_t  record;
        block_t entry;
        int     shape;
        int     tx;
        int     ty;
        int     address;
        record = issued.pop_front();
        entry = sent[record.block];
        shape = int'(entry.id.shape);
        tx = record.tile % tiles_wide(shape);
        ty = record.tile / tiles_wide(shape);
        address = morton(int'(entry.id.bx) + tx, int'(entry.id.by) + ty);
        if (int'(dut.pred_tag[8:7]) != record.slot || int'(dut.pred_tag[6:2]) != record.round) begin
          $error("block %0d: lane output tagged slot %0d round %0d, expected slot %0d round %0d", record.block,
                 dut.pred_tag[8:7], dut.pred_tag[6:2], record.slot, record.round);
          errors++;
        end
        if (record.round == 0 && record.tile == 0) begin
          for (int c = 0; c < NUM_CANDS; c++) begin
            costs[record.block * NUM_CANDS + c] = 0;
          end
        end
        for (int i = 0; i < LANES; i++) begin
          int cand;
          cand = record.round * LANES + i;
          if (cand < NUM_CANDS) begin
            costs[record.block * NUM_CANDS + cand] += satd(ctu[address], dut.pred_tile[i]);
          end
        end
      end
    end
  end

  function automatic void expected_best(input int index, output int cand [3], output int value [3]);
    int     total [NUM_CANDS];
    block_t entry;
    entry = sent[index];
    for (int c = 0; c < NUM_CANDS; c++) begin
      int bits;
      bits = mode_bits(entry.left, entry.above, int'(cand_mode(5'(c))));
      total[c] = saturate(longint'(costs[index * NUM_CANDS + c]) + longint'(mode_term(entry.lambda, bits)));
    end
    best_three(total, cand);
    for (int k = 0; k < 3; k++) begin
      value[k] = total[cand[k]];
    end
  endfunction

  // rank port
  int ranked = 0;

  always @(posedge clk) begin
    if (rst) begin
      rank_ready <= 1'b0;
    end else begin
      rank_ready <= ($urandom % 100) < rank_ready_percent;
      if (rank_valid && rank_ready) begin
        int cand [3];
        int value [3];
        int index;
        int block;

        // find the finished block that the beat names
        index = -1;
        foreach (rank_order[n]) begin
          block_id_t id;
          id = sent[rank_order[n]].id;
          if (index < 0 && rank_info == {id.by, id.bx, id.shape, id.tag}) begin
            index = n;
          end
        end

        if (index < 0) begin
          $error("cycle %0d: rank beat for rank_info %h, which no finished block awaits", cycle, rank_info);
          errors++;
        end else begin
          block = rank_order[index];
          if (index != 0) begin
            $error("block %0d: rank beat ahead of block %0d, which finished first", block, rank_order[0]);
            errors++;
          end
          rank_order.delete(index);
          expected_best(block, cand, value);
          for (int k = 0; k < 3; k++) begin
            if (rank_data[32*k+25 +: 7] != cand_mode(5'(cand[k])) || int'(rank_data[32*k +: 25]) != value[k]) begin
              $error("block %0d rank %0d: mode %0d cost %0d, expected mode %0d cost %0d", block, k,
                     rank_data[32*k+25 +: 7], rank_data[32*k +: 25], cand_mode(5'(cand[k])), value[k]);
              errors++;
            end
          end
          if (from_model && rank_data != model_rank[block]) begin
            $error("block %0d: rank_data %h, reference model %h", block, rank_data, model_rank[block]);
            errors++;
          end
          if (rank_last != sent[block].last) begin
            $error("block %0d: rank_info %h last %0b", block, rank_info, rank_last);
            errors++;
          end
        end
        ranked <= ranked + 1;
      end
    end
  end

  // run
  initial begin
    void'($value$plusargs("blocks=%d", blocks));
    void'($value$plusargs("rank_ready=%d", rank_ready_percent));
    void'($value$plusargs("res_ready=%d", res_ready_percent));
    void'($value$plusargs("release_delay=%d", release_delay));
    void'($value$plusargs("long=%d", long_percent));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    for (int t = 0; t < 256; t++) begin
      for (int i = 0; i < 16; i++) begin
        ctu[t][SAMPLE_BITS*i +: SAMPLE_BITS] = SAMPLE_BITS'($urandom);
      end
    end

    if ($value$plusargs("cases=%s", case_dir)) begin
      from_model = 1'b1;
      for (int b = 0; b < 4096; b++) begin
        model_blocks[b] = '1;
      end
      $readmemh({case_dir, "/orig.hex"}, ctu);
      $readmemh({case_dir, "/blocks.hex"}, model_blocks);
      blocks = 0;
      while (blocks < 4096 && model_blocks[blocks] != '1) begin
        blocks++;
      end
      $display("imd_search_tb: %0d blocks of the reference model from %s", blocks, case_dir);
    end

    $display("imd_search_tb: %0d lanes, %0d blocks, rank_ready %0d%%, res_ready %0d%%, seed %0d",
             LANES, blocks, rank_ready_percent, res_ready_percent, seed);

    repeat (5) @(posedge clk);
    rst <= 1'b0;

    while (ranked < blocks || taken < blocks) begin
      @(posedge clk);
      if (reset_at >= 0 && cycle >= reset_at) begin
        break;
      end
      if (cycle > 2000 + blocks * 40 * ROUNDS) begin
        $error("watchdog: %0d ranked, %0d taken of %0d", ranked, taken, blocks);
        errors++;
        break;
      end
      if (cycle % 5000 == 0) begin
        $display("  cycle %0d: %0d blocks ranked", cycle, ranked);
      end
    end

    if (reset_at >= 0) begin
      $display("imd_search_tb: reset at cycle %0d with %0d blocks ranked", cycle, ranked);
      rst <= 1'b1;
      repeat (3) begin
        @(posedge clk);
        if (rank_valid || res_valid || blk_ready || orig_rd_en) begin
          $error("rank_valid, res_valid, blk_ready or orig_rd_en high in reset");
          errors++;
        end
      end
      rst <= 1'b0;
      @(posedge clk);
      if (rank_valid || res_valid) begin
        $error("rank_valid or res_valid high in the first cycle after reset");
        errors++;
      end
    end else begin
      repeat (20) @(posedge clk);
      if (rank_valid || res_valid) begin
        $error("results beyond the blocks sent");
        errors++;
      end
      if (res_order.size() != 0 || rank_order.size() != 0 || waiting.size() != 0) begin
        $error("%0d blocks waiting, %0d without a result, %0d without a rank beat", waiting.size(), res_order.size(),
               rank_order.size());
        errors++;
      end
      $display("imd_search_tb: %0d lane cycles busy of %0d from first to last issue", busy_cycles,
               last_issue - first_issue + 1);
      $display("imd_search_tb: %0d round starts, %0d with two or more blocks waiting (at most %0d), %0d ahead of an older block",
               round_starts, contested, most_waiting, overtaken);
    end
    if (errors == 0) begin
      $display("imd_search_tb: PASS, %0d blocks", ranked);
    end else begin
      $display("imd_search_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
