// ============================================================================
// l2_model.sv : L2 slice with request credits, fills and a memory image
// ============================================================================

module l2_model
  import node_cache_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  int unsigned  cycle,

  input  logic         l2req_valid,
  output logic         l2req_ready,
  input  logic         l2req_write,
  input  logic [46:0]  l2req_addr,
  input  logic [3:0]   l2req_mask,
  input  logic [5:0]   l2req_id,
  input  logic [255:0] l2req_data,
  output logic         l2req_credit,

  output logic         l2fill_valid,
  input  logic         l2fill_ready,
  output logic [5:0]   l2fill_id,
  output logic [1:0]   l2fill_sector,
  output logic [255:0] l2fill_data
);

  real quarter_ns = 0.25;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  int ready_percent  = 100;
  int credit_delay   = 0;
  int latency_min    = 12;
  int latency_max    = 24;
  int fill_idle      = 0;
  bit hold_fills     = 0;
  bit hold_refills   = 0;
  bit hold_credits   = 0;
  bit shuffle        = 1;

  // sectors whose fill beats are held back
  bit hold_sector [logic [46:0]];

  // --------------------------------------------------------------------------
  // Memory image
  // --------------------------------------------------------------------------

  logic [255:0] written [logic [46:0]];

  function automatic logic [255:0] read_sector(logic [46:0] sector);
    // kept as an if: the simulator drops a wide conditional return here
    if (written.exists(sector))
      return written[sector];
    return image_sector(sector);
  endfunction

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [5:0]   id;
    logic [1:0]   sector;
    logic [46:0]  address;
    logic [255:0] data;
    int unsigned  due;
  } beat_t;

  beat_t        beats [$];
  int unsigned  credit_due [$];
  bit           reading [logic [46:0]];
  int           credits;
  bit           presenting;
  beat_t        current;
  bit           fill_taken;

  int unsigned  reads;
  int unsigned  writes;
  int unsigned  spill_reads;
  int unsigned  bank_writes [4];
  int unsigned  fill_beats;
  int unsigned  last_fill_edge;
  int unsigned  stalled_cycles;
  int unsigned  credit_stalls;

  function automatic void clear();
    beats.delete();
    credit_due.delete();
    reading.delete();
    credits = L2_CREDITS;
    presenting = 0;
    fill_taken = 0;
  endfunction

  function automatic int pending_beats();
    return beats.size() + int'(presenting);
  endfunction

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------

  function automatic void take_request();
    int unsigned latency;
    int unsigned due;
    int          order [4];
    int          sectors;


    credits--;
    due = cycle + 1 + random_below(credit_delay + 1);
    if (credit_due.size() != 0 && credit_due[credit_due.size() - 1] > due)
      due = credit_due[credit_due.size() - 1];
    credit_due.push_back(due);

    if (l2req_write) begin
      writes++;
      bank_writes[l2req_addr[3:2]]++;
      if (l2req_mask != 0 || l2req_id != 0)
        report_error($sformatf("writeback to %h carries mask %b id %0d", l2req_addr, l2req_mask, l2req_id));
      if (!is_spill_sector(l2req_addr))
        report_error($sformatf("writeback to %h, which no spill ever wrote", {l2req_addr, 5'd0}));
      else if (!spill_matches(l2req_addr, l2req_data))
        report_error($sformatf("writeback to %h carries data that was never spilled there", {l2req_addr, 5'd0}));
      written[l2req_addr] = l2req_data;
      return;
    end

    reads++;
    if (l2req_addr[1:0] != 0 || l2req_mask == 0 || l2req_data != 0)
      report_error($sformatf("malformed read: address %h mask %b", l2req_addr, l2req_mask));

    // data is taken now, so requests to one address are performed in order
    sectors = 0;
    for (int sector = 0; sector < 4; sector++)
      if (l2req_mask[sector]) begin
        order[sectors] = sector;
        sectors++;
      end
    if (shuffle)
      for (int index = sectors - 1; index > 0; index--) begin
        int other;
        int swap;
        other = random_below(index + 1);
        swap = order[index];
        order[index] = order[other];
        order[other] = swap;
      end
    latency = latency_min + random_below(latency_max - latency_min + 1);
    for (int index = 0; index < sectors; index++) begin
      beat_t       beat;
      logic [46:0] address;
      address = {l2req_addr[46:2], 2'(order[index])};
      if (reading.exists(address))
        report_error($sformatf("sector %h read again while its fill is outstanding", {address, 5'd0}));
      reading[address] = 1;
      if (is_spill_sector(address))
        spill_reads++;
      beat.id = l2req_id;
      beat.sector = 2'(order[index]);
      beat.address = address;
      beat.data = read_sector(address);
      beat.due = cycle + latency;
      beats.push_back(beat);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Drive
  // --------------------------------------------------------------------------

  function automatic bit eligible(beat_t beat);
    return beat.due <= cycle && !(hold_refills && is_spill_sector(beat.address))
           && !hold_sector.exists(beat.address);
  endfunction

  always @(negedge clk) begin
    if (!rst_n) begin
      clear();
      l2req_ready = 0;
      l2req_credit = 0;
      l2fill_valid = 0;
    end else begin
      if (fill_taken) begin
        presenting = 0;
        fill_taken = 0;
      end
      l2req_ready = random_percent(ready_percent);
      l2req_credit = !hold_credits && credit_due.size() != 0 && credit_due[0] <= cycle;
      if (l2req_credit)
        void'(credit_due.pop_front());

      if (!presenting && !hold_fills && !random_percent(fill_idle)) begin
        int pick;
        pick = -1;
        for (int index = 0; index < beats.size() && pick < 0; index++)
          if (eligible(beats[index]))
            pick = index;
        if (pick >= 0 && shuffle) begin
          int ready_count;
          ready_count = 0;
          for (int index = 0; index < beats.size(); index++)
            if (eligible(beats[index]))
              ready_count++;
          pick = random_below(ready_count);
          for (int index = 0; index < beats.size(); index++)
            if (eligible(beats[index])) begin
              if (pick == 0) begin
                pick = index;
                break;
              end
              pick--;
            end
        end
        if (pick >= 0) begin
          current = beats[pick];
          beats.delete(pick);
          presenting = 1;
        end
      end
      l2fill_valid = presenting;
      l2fill_id = presenting ? current.id : 6'd0;
      l2fill_sector = presenting ? current.sector : 2'd0;
      l2fill_data = presenting ? current.data : 256'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Monitor
  // --------------------------------------------------------------------------

  int unsigned reset_cycles;
  bit          reset_acted;

  always @(negedge clk) begin
    #(quarter_ns * 0.5);
    if (!rst_n) begin
      reset_cycles++;
      if (reset_cycles >= 4)
        reset_acted = 1;
      if (reset_cycles >= 4 && l2req_valid)
        report_error("L2 request valid during core reset");
      if (reset_cycles >= 4 && l2fill_ready)
        report_error("fill ready high during core reset");
    end else begin
      reset_cycles = 0;
      if (reset_acted) begin
        if (l2req_valid && credits <= 0)
          report_error("L2 request valid with no credit");
        if (l2req_valid && !l2req_ready)
          stalled_cycles++;
        if (!l2req_valid && credits <= 0)
          credit_stalls++;
        if (l2req_valid && l2req_ready)
          take_request();
        if (l2req_credit)
          credits++;
        if (credits > L2_CREDITS)
          report_error("L2 credits returned beyond the initial count");
        if (l2fill_valid && l2fill_ready) begin
          fill_beats++;
          fill_taken = 1;
          last_fill_edge = cycle + 1;
          reading.delete(current.address);
        end
      end
    end
  end

  initial begin
    l2req_ready = 0;
    l2req_credit = 0;
    l2fill_valid = 0;
    l2fill_id = 0;
    l2fill_sector = 0;
    l2fill_data = 0;
    reads = 0;
    writes = 0;
    spill_reads = 0;
    fill_beats = 0;
    last_fill_edge = 0;
    stalled_cycles = 0;
    credit_stalls = 0;
    reset_cycles = 0;
    reset_acted = 0;
    for (int bank = 0; bank < 4; bank++)
      bank_writes[bank] = 0;
    clear();
  end

endmodule
