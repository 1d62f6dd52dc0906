// reference model and scoreboards

localparam int MODE_CENTER = 0;
localparam int MODE_CENTROID = 1;
localparam int MODE_BOTH = 2;
localparam int MODE_RESERVED = 3;

localparam int SLOTS = 16;
localparam int RING = 64;
localparam int CANDIDATES = 16;
localparam int EPOCHS = 512;

localparam logic [31:0] DEFAULT_SAMPLE_POS0 = 32'hBD15_3FD1;
localparam logic [31:0] DEFAULT_SAMPLE_POS1 = 32'h9773_F95B;
localparam logic [31:0] DEFAULT_PRIORITY = 32'h00FA_C688;
localparam logic [31:0] DEFAULT_CONTROL = 32'h0000_0000;

localparam int ERROR_OPEN_REPAIR = 1;
localparam int ERROR_CLOSE_REPAIR = 2;
localparam int ERROR_RESERVED_MODE = 4;

// configurations the pix copy can hold, in the order the fab side can send them
logic [31:0] epoch_pos0 [EPOCHS];
logic [31:0] epoch_pos1 [EPOCHS];
logic [31:0] epoch_priority [EPOCHS];
logic [31:0] epoch_control [EPOCHS];
int epoch_count = 0;
int epoch_floor = 0;
int epoch_resolved = 0;

// waves, kept in a ring by wave number
int wave_next = 0;
int wave_done_next = 0;
int wave_open = -1;
int in_flight = 0;
int peak_in_flight = 0;
logic [431:0] wave_quad [RING][8];
int wave_quads [RING];
int wave_mode [RING];
logic [11:0] wave_base [RING];
bit wave_closed [RING];
bit wave_half_closed [RING][2];
int wave_open_edge [RING];
int wave_slot [RING];
int wave_writes_expected [RING];
int wave_writes_seen [RING];
int wave_last_write [RING];
int wave_candidate_low [RING];
int wave_epoch [RING];
int wave_candidate_count [RING];
logic [CANDIDATES-1:0] wave_candidates [RING];
logic [31:0] wave_value [RING][CANDIDATES][8][4][4];
logic [2:0] wave_sample [RING][CANDIDATES][8][4];

// half-rows in close order, one queue a bank: wave * 8 + half * 4 + offset
int bank_queue [4][$];
int bank_close_edge [4][$];
int model_edge = 0;

// round robin: bank 0 is the first candidate after reset
localparam int SURELY_ELIGIBLE_AFTER = 20;
int last_granted_bank = 3;

// slots as seen at the ports, and a wave whose first quad waits inside for one
int slot_owner [SLOTS];
int slot_release_edge [SLOTS];
int slot_wait = -1;
int ready_due_cycle = -1;
int free_slot_cycle = -1;

// error bits the traffic has raised since the last clear
int raised_errors = 0;

// counts
int count_quads = 0;
int count_waves = 0;
int count_writes = 0;
int count_messages = 0;
int count_busy_checks = 0;
int count_x_checks = 0;
int count_lane_checks = 0;
int count_repairs = 0;
int count_ahb = 0;
int count_ahb_errors = 0;
int count_config_checks = 0;
int count_reset_checks = 0;

// acceptance cycle of each quad since the last mark
int accept_cycle [$];

// +trace prints every quad, write and message
bit trace = 0;

function automatic int offsets_of(int mode);
  return mode == MODE_BOTH ? 4 : 2;
endfunction

function automatic int sample_offset(logic [31:0] pos0, logic [31:0] pos1, int sample, bit y);
  logic [7:0] entry;
  entry = sample < 4 ? pos0[8*sample +: 8] : pos1[8*(sample-4) +: 8];
  return y ? int'($signed(entry[7:4])) : int'($signed(entry[3:0]));
endfunction

// chosen sample of one pixel, or -1 for its center; CONTROL bit 0 forces the center
function automatic int chosen_sample(int mode, logic [7:0] mask, logic [31:0] order, logic [31:0] control);
  int sample;
  if (mode == MODE_CENTER || control[0] || mask == 8'h00 || mask == 8'hFF) return -1;
  for (int j = 0; j < 8; j++) begin
    sample = int'(order[3*j +: 3]);
    if (mask[sample]) return sample;
  end
  return -1;
endfunction

// words of one pixel for offsets 0..3, with the chosen sample index on top
function automatic logic [130:0] pixel_words(logic [431:0] quad, int pixel, int mode, logic [31:0] pos0,
                                             logic [31:0] pos1, logic [31:0] order, logic [31:0] control);
  logic [31:0] i_center;
  logic [31:0] j_center;
  logic [31:0] i_sample;
  logic [31:0] j_sample;
  int sample;
  int sx;
  int sy;
  i_center = center_value(quad[64*pixel +: 32]);
  j_center = center_value(quad[64*pixel+32 +: 32]);
  sample = chosen_sample(mode, quad[384+8*pixel +: 8], order, control);
  if (sample < 0) begin
    i_sample = i_center;
    j_sample = j_center;
  end else begin
    sx = sample_offset(pos0, pos1, sample, 0);
    sy = sample_offset(pos0, pos1, sample, 1);
    i_sample = fused_value(quad[64*pixel +: 32], quad[256 +: 32], sx, quad[288 +: 32], sy);
    j_sample = fused_value(quad[64*pixel+32 +: 32], quad[320 +: 32], sx, quad[352 +: 32], sy);
  end
  case (mode)
    MODE_CENTER: return {3'd0, 64'd0, j_center, i_center};
    MODE_CENTROID: return {3'(sample < 0 ? 0 : sample), 64'd0, j_sample, i_sample};
    default: return {3'(sample < 0 ? 0 : sample), j_sample, i_sample, j_center, i_center};
  endcase
endfunction

// configurations

task automatic epoch_push(logic [31:0] pos0, logic [31:0] pos1, logic [31:0] order, logic [31:0] control);
  if (epoch_count >= EPOCHS) begin
    bench_fault("too many configurations in one run");
    return;
  end
  epoch_pos0[epoch_count] = pos0;
  epoch_pos1[epoch_count] = pos1;
  epoch_priority[epoch_count] = {8'h00, order[23:0]};
  epoch_control[epoch_count] = {31'h0, control[0]};
  epoch_count++;
endtask

// waves

task automatic model_reset();
  for (int w = wave_done_next; w < wave_next; w++) wave_closed[w % RING] = 1;
  wave_done_next = wave_next;
  wave_open = -1;
  in_flight = 0;
  slot_wait = -1;
  ready_due_cycle = -1;
  for (int b = 0; b < 4; b++) begin
    bank_queue[b].delete();
    bank_close_edge[b].delete();
  end
  last_granted_bank = 3;
  for (int s = 0; s < SLOTS; s++) slot_owner[s] = -1;
  raised_errors = 0;
endtask

task automatic close_half(int wave, int half);
  int ring;
  int bank;
  ring = wave % RING;
  if (wave_half_closed[ring][half]) return;
  wave_half_closed[ring][half] = 1;
  for (int offset = 0; offset < offsets_of(wave_mode[ring]); offset++) begin
    bank = (int'(wave_base[ring][1:0]) + offset) % 4;
    bank_queue[bank].push_back(wave * 8 + half * 4 + offset);
    bank_close_edge[bank].push_back(model_edge);
    wave_writes_expected[ring]++;
  end
endtask

task automatic close_wave(int wave);
  int ring;
  ring = wave % RING;
  if (wave_quads[ring] <= 4) close_half(wave, 0);
  else close_half(wave, 1);
  wave_closed[ring] = 1;
  wave_open = -1;
endtask

task automatic open_wave(logic [431:0] quad, int edge_index, bit repaired_close);
  int ring;
  int mode;
  bit waiting;

  // a first quad that closes an open wave is taken even with every slot in flight, and its wave
  // then opens once a slot is released
  waiting = 0;
  if (in_flight >= SLOTS) begin
    if (repaired_close && slot_wait < 0) waiting = 1;
    else fail($sformatf("wave %0d opened at edge %0d with all %0d slots in flight", wave_next, edge_index, SLOTS));
  end
  if (wave_next - wave_done_next >= RING) begin
    bench_fault("too many waves outstanding");
    return;
  end
  ring = wave_next % RING;
  mode = int'(quad[429:428]);
  if (mode == MODE_RESERVED) begin
    mode = MODE_CENTER;
    raised_errors |= ERROR_RESERVED_MODE;
  end
  wave_mode[ring] = mode;
  wave_base[ring] = quad[427:416];
  wave_quads[ring] = 0;
  wave_closed[ring] = 0;
  wave_half_closed[ring][0] = 0;
  wave_half_closed[ring][1] = 0;
  wave_open_edge[ring] = waiting ? 32'h7FFF_FFFF : edge_index;
  if (waiting) slot_wait = wave_next;
  wave_slot[ring] = -1;
  wave_writes_expected[ring] = 0;
  wave_writes_seen[ring] = 0;
  wave_last_write[ring] = -1;
  wave_candidate_low[ring] = epoch_floor > epoch_resolved ? epoch_floor : epoch_resolved;
  wave_candidate_count[ring] = epoch_count - wave_candidate_low[ring];
  if (wave_candidate_count[ring] > CANDIDATES) begin
    bench_fault("more candidate configurations than the bench tracks");
    wave_candidate_count[ring] = CANDIDATES;
  end
  wave_candidates[ring] = '0;
  for (int c = 0; c < wave_candidate_count[ring]; c++) wave_candidates[ring][c] = 1'b1;
  wave_epoch[ring] = -1;
  wave_open = wave_next;
  wave_next++;
  in_flight++;
  count_waves++;
  if (in_flight > peak_in_flight) peak_in_flight = in_flight;
endtask

// a quad taken at edge_index
task automatic model_accept(logic [431:0] quad, int edge_index);
  int ring;
  int k;
  int epoch;
  logic [130:0] words;
  count_quads++;
  model_edge = edge_index;
  accept_cycle.push_back(edge_index);
  if (slot_wait >= 0)
    fail($sformatf("quad taken at edge %0d while the first quad of wave %0d waits for a slot", edge_index, slot_wait));
  if (trace) $display("%0d: quad first %b last %b mode %0d base %03h", edge_index, quad[430], quad[431],
                      quad[429:428], quad[427:416]);
  if (quad[430]) begin
    if (wave_open >= 0) begin
      close_wave(wave_open);
      raised_errors |= ERROR_CLOSE_REPAIR;
      count_repairs++;
      open_wave(quad, edge_index, 1);
    end else begin
      open_wave(quad, edge_index, 0);
    end
  end else if (wave_open < 0) begin
    open_wave(quad, edge_index, 0);
    raised_errors |= ERROR_OPEN_REPAIR;
    count_repairs++;
  end
  if (wave_open < 0) return;
  ring = wave_open % RING;
  k = wave_quads[ring];
  wave_quad[ring][k] = quad;
  wave_quads[ring] = k + 1;
  for (int c = 0; c < wave_candidate_count[ring]; c++) begin
    epoch = wave_candidate_low[ring] + c;
    for (int pixel = 0; pixel < 4; pixel++) begin
      words = pixel_words(quad, pixel, wave_mode[ring], epoch_pos0[epoch], epoch_pos1[epoch],
                          epoch_priority[epoch], epoch_control[epoch]);
      for (int offset = 0; offset < 4; offset++) wave_value[ring][c][k][pixel][offset] = words[32*offset +: 32];
      wave_sample[ring][c][k][pixel] = words[130:128];
    end
  end
  if (k == 3) close_half(wave_open, 0);
  if (quad[431] || k == 7) close_wave(wave_open);
endtask

function automatic string entry_text(int entry);
  int ring;
  ring = (entry / 8) % RING;
  return $sformatf("wave %0d half %0d offset %0d (base %03h, mode %0d, %0d quads)", entry / 8, (entry / 4) % 2,
                   entry % 4, wave_base[ring], wave_mode[ring], wave_quads[ring]);
endfunction

// register-file write port, one sample a cycle

logic [3:0] busy_history [8];

// A head closed SURELY_ELIGIBLE_AFTER cycles before the grant has long been readable, whatever
// the lanes did, so the scheduler must have seen it if busy_q was clear.
function automatic bit surely_eligible(int bank, int write_cycle);
  int ready_edge;
  if (bank_queue[bank].size() == 0) return 0;
  ready_edge = bank_close_edge[bank][0];

  // a wave whose first quad waited for a slot closes no earlier than it opens
  if (wave_open_edge[(bank_queue[bank][0] / 8) % RING] > ready_edge)
    ready_edge = wave_open_edge[(bank_queue[bank][0] / 8) % RING];
  if (ready_edge > write_cycle - 3 - SURELY_ELIGIBLE_AFTER) return 0;
  return !busy_history[(write_cycle + 4) % 8][bank];
endfunction

// the grant of cycle m is the write of cycle m + 3
task automatic check_grant_order(int cycle, int bank);
  int candidate;
  count_busy_checks++;
  for (int step = 1; step < 4; step++) begin
    candidate = (last_granted_bank + step) % 4;
    if (candidate == bank) break;
    if (surely_eligible(candidate, cycle))
      fail($sformatf("grant order: bank %0d written in cycle %0d, but bank %0d comes first after bank %0d and was eligible",
                     bank, cycle, candidate, last_granted_bank));
  end
  last_granted_bank = bank;
endtask

task automatic check_no_grant(int cycle);
  for (int bank = 0; bank < 4; bank++) begin
    if (surely_eligible(bank, cycle)) begin
      fail($sformatf("grant order: no write in cycle %0d, but bank %0d was eligible in cycle %0d (%s)", cycle, bank,
                     cycle - 3, entry_text(bank_queue[bank][0])));
      return;
    end
  end
endtask

task automatic check_write(int cycle);
  int bank;
  int entry;
  int wave;
  int ring;
  int half;
  int offset;
  int k;
  logic [11:0] register_index;
  logic [511:0] expected;
  logic [CANDIDATES-1:0] matching;
  int first_candidate;

  count_x_checks++;
  if ($isunknown({rfw_slot, rfw_half, rfw_reg, rfw_data})) begin
    fail($sformatf("unknown bits on the write port: slot %h half %h reg %h data %h", rfw_slot, rfw_half,
                   rfw_reg, rfw_data));
    return;
  end
  count_writes++;
  bank = int'(rfw_reg[1:0]);
  if (trace) $display("%0d: write slot %0d half %0d reg %03h", cycle, rfw_slot, rfw_half, rfw_reg);

  count_busy_checks++;
  if (busy_history[(cycle + 4) % 8][bank])
    fail($sformatf("write to bank %0d (slot %0d half %0d reg %03h) while rf_busy was %b in cycle %0d",
                   bank, rfw_slot, rfw_half, rfw_reg, busy_history[(cycle + 4) % 8], cycle - 4));

  if (bank_queue[bank].size() == 0) begin
    fail($sformatf("unexpected write: slot %0d half %0d reg %03h, bank %0d has no closed half-row", rfw_slot,
                   rfw_half, rfw_reg, bank));
    return;
  end
  check_grant_order(cycle, bank);
  entry = bank_queue[bank].pop_front();
  void'(bank_close_edge[bank].pop_front());
  wave = entry / 8;
  ring = wave % RING;
  half = (entry / 4) % 2;
  offset = entry % 4;
  register_index = wave_base[ring] + 12'(offset);
  if (rfw_half !== 1'(half) || rfw_reg !== register_index) begin
    fail($sformatf("write slot %0d half %0d reg %03h, expected %s next in bank %0d (reg %03h)", rfw_slot,
                   rfw_half, rfw_reg, entry_text(entry), bank, register_index));
    return;
  end

  // slot binding
  if (wave_open_edge[ring] == 32'h7FFF_FFFF)
    fail($sformatf("wave %0d written with slot %0d while its first quad still waits for a slot", wave, rfw_slot));
  if (wave_slot[ring] < 0) begin
    if (slot_owner[rfw_slot] >= 0)
      fail($sformatf("wave %0d written with slot %0d, which wave %0d still holds", wave, rfw_slot,
                     slot_owner[rfw_slot]));
    else if (slot_release_edge[rfw_slot] >= wave_open_edge[ring])
      fail($sformatf("wave %0d opened at edge %0d uses slot %0d, released only at edge %0d", wave,
                     wave_open_edge[ring], rfw_slot, slot_release_edge[rfw_slot]));
    wave_slot[ring] = int'(rfw_slot);
    slot_owner[rfw_slot] = wave;
  end else if (wave_slot[ring] != int'(rfw_slot)) begin
    fail($sformatf("%s written with slot %0d, earlier writes of the wave used slot %0d", entry_text(entry),
                   rfw_slot, wave_slot[ring]));
  end

  // data against every configuration the wave may use
  matching = '0;
  first_candidate = -1;
  for (int c = 0; c < wave_candidate_count[ring]; c++) begin
    if (!wave_candidates[ring][c]) continue;
    if (first_candidate < 0) first_candidate = c;
    for (int lane = 0; lane < 16; lane++) begin
      k = 4 * half + lane / 4;
      expected[32*lane +: 32] = k < wave_quads[ring] ? wave_value[ring][c][k][lane % 4][offset] : 32'h0;
    end
    if (expected === rfw_data) matching[c] = 1'b1;
  end
  count_lane_checks += 16;
  if (matching == '0) begin
    for (int lane = 0; lane < 16; lane++) begin
      k = 4 * half + lane / 4;
      expected[32*lane +: 32] = k < wave_quads[ring] ? wave_value[ring][first_candidate][k][lane % 4][offset] : 32'h0;
    end
    for (int lane = 0; lane < 16; lane++) begin
      if (expected[32*lane +: 32] !== rfw_data[32*lane +: 32]) begin
        k = 4 * half + lane / 4;
        fail($sformatf("%s, slot %0d, lane %0d (quad %0d pixel %0d, mask %02h): expected %08h, seen %08h",
                       entry_text(entry), rfw_slot, 16 * half + lane, k, lane % 4,
                       k < wave_quads[ring] ? wave_quad[ring][k][384 + 8 * (lane % 4) +: 8] : 8'h00,
                       expected[32*lane +: 32], rfw_data[32*lane +: 32]));
        break;
      end
    end
  end else begin
    wave_candidates[ring] = wave_candidates[ring] & matching;
  end
  wave_writes_seen[ring]++;
  wave_last_write[ring] = cycle;
endtask

// wave-complete messages

bit message_waiting = 0;
logic [363:0] message_held;
int message_checked = -1;

task automatic check_message(int cycle);
  int wave;
  int ring;
  int k;
  logic [255:0] mask_expected;
  logic [95:0] sample_expected;
  logic [CANDIDATES-1:0] matching;
  int first_candidate;
  int lowest;

  if (message_waiting) begin
    if (wc_valid !== 1'b1) fail("wc_valid fell while wc_ready was 0");
    else if ({wc_slot, wc_quads, wc_mask, wc_sample} !== message_held)
      fail($sformatf("message changed while wc_ready was 0: slot %0d quads %0d, was slot %0d quads %0d",
                     wc_slot, wc_quads, message_held[363:360], message_held[359:356]));
  end
  message_waiting = 0;
  if (wc_valid !== 1'b1) return;

  count_x_checks++;
  if ($isunknown({wc_slot, wc_quads, wc_mask, wc_sample})) begin
    fail($sformatf("unknown bits in the message: slot %h quads %h", wc_slot, wc_quads));
    return;
  end
  if (wave_done_next >= wave_next) begin
    fail($sformatf("message for slot %0d with no wave outstanding", wc_slot));
    return;
  end
  wave = wave_done_next;
  ring = wave % RING;

  if (message_checked != wave) begin
    message_checked = wave;
    if (!wave_closed[ring])
      fail($sformatf("message (slot %0d) for wave %0d while the wave is still open", wc_slot, wave));
    else if (wave_writes_seen[ring] != wave_writes_expected[ring])
      fail($sformatf("message for wave %0d (slot %0d) after %0d of its %0d writes", wave, wc_slot,
                     wave_writes_seen[ring], wave_writes_expected[ring]));
    else if (wave_last_write[ring] >= cycle)
      fail($sformatf("message for wave %0d in cycle %0d, its last write was in cycle %0d", wave, cycle,
                     wave_last_write[ring]));
    if (int'(wc_slot) != wave_slot[ring])
      fail($sformatf("message slot %0d, wave %0d was written with slot %0d", wc_slot, wave, wave_slot[ring]));
    if (int'(wc_quads) != wave_quads[ring])
      fail($sformatf("message for wave %0d (slot %0d): wc_quads %0d, expected %0d", wave, wc_slot, wc_quads,
                     wave_quads[ring]));

    mask_expected = '0;
    for (k = 0; k < wave_quads[ring]; k++) mask_expected[32*k +: 32] = wave_quad[ring][k][384 +: 32];
    count_lane_checks += 32;
    if (wc_mask !== mask_expected) begin
      for (int lane = 0; lane < 32; lane++) begin
        if (wc_mask[8*lane +: 8] !== mask_expected[8*lane +: 8]) begin
          fail($sformatf("message for wave %0d (slot %0d): wc_mask lane %0d expected %02h, seen %02h", wave,
                         wc_slot, lane, mask_expected[8*lane +: 8], wc_mask[8*lane +: 8]));
          break;
        end
      end
    end

    matching = '0;
    first_candidate = -1;
    for (int c = 0; c < wave_candidate_count[ring]; c++) begin
      if (!wave_candidates[ring][c]) continue;
      if (first_candidate < 0) first_candidate = c;
      sample_expected = '0;
      for (int lane = 0; lane < 4 * wave_quads[ring]; lane++)
        sample_expected[3*lane +: 3] = wave_sample[ring][c][lane / 4][lane % 4];
      if (sample_expected === wc_sample) matching[c] = 1'b1;
    end
    if (first_candidate < 0) first_candidate = 0;
    if (matching == '0) begin
      for (int lane = 0; lane < 32; lane++) begin
        sample_expected[3*lane +: 3] = 3'd0;
        if (lane < 4 * wave_quads[ring])
          sample_expected[3*lane +: 3] = wave_sample[ring][first_candidate][lane / 4][lane % 4];
        if (wc_sample[3*lane +: 3] !== sample_expected[3*lane +: 3]) begin
          fail($sformatf("message for wave %0d (slot %0d): wc_sample lane %0d expected %0d, seen %0d", wave,
                         wc_slot, lane, sample_expected[3*lane +: 3], wc_sample[3*lane +: 3]));
          break;
        end
      end
    end else begin
      wave_candidates[ring] = wave_candidates[ring] & matching;
    end

    // the copy on the pix side only moves forward
    lowest = -1;
    for (int c = 0; c < wave_candidate_count[ring]; c++)
      if (wave_candidates[ring][c] && wave_candidate_low[ring] + c >= epoch_resolved && lowest < 0)
        lowest = wave_candidate_low[ring] + c;
    count_config_checks++;
    if (lowest < 0)
      fail($sformatf("wave %0d used no configuration at or after the one of an earlier wave (%0d)", wave,
                     epoch_resolved));
    else begin
      epoch_resolved = lowest;
      wave_epoch[ring] = lowest;
    end
  end

  if (wc_ready === 1'b1) begin
    if (in_flight == SLOTS && wave_open < 0 && slot_wait < 0) free_slot_cycle = cycle + 1;
    count_messages++;
    if (trace) $display("%0d: message slot %0d quads %0d", cycle, wc_slot, wc_quads);
    if (wave_slot[ring] >= 0) begin
      slot_owner[wave_slot[ring]] = -1;
      slot_release_edge[wave_slot[ring]] = cycle + 1;
    end
    wave_done_next++;
    in_flight--;
    if (slot_wait >= 0) begin
      wave_open_edge[slot_wait % RING] = cycle + 2;
      if (wave_open == slot_wait) ready_due_cycle = cycle + 1;
      slot_wait = -1;
    end
  end else begin
    message_waiting = 1;
    message_held = {wc_slot, wc_quads, wc_mask, wc_sample};
  end
endtask
