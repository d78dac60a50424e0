class mcf_ref_model;

  // SIZES
  localparam int OUTPUTS = 64;
  localparam int GROUPS = 16;                 // one group per mask macro word of a quadrant
  localparam int ALTS = 4;                    // words read before or after a window write
  localparam int LOOKAHEAD = 4;               // later accepts searched for a waiting entry
  localparam int FIRE_DELAY = 3;              // accept to dispatch, at least: fire, readout and dispatch registers
  localparam int ENTRIES = mcf_pkg::ENTRIES;
  localparam int REUSE_GAP = 6;               // last dispatch to the entry's next accept, at least

  typedef struct {
    int          port;
    logic [15:0] mlid;
    logic [3:0]  sl;
    logic [12:0] length;
    logic [15:0] handle;
    longint      taken;
    int          hold_floor;                 // lowest hold time seen while it was held
    int          hold_ceiling;               // highest hold time seen while it was held
    int          alt_count [GROUPS];
    logic [3:0]  alt_mask  [GROUPS][ALTS];
    logic [3:0]  alt_vl    [GROUPS][ALTS][4];
    logic [63:0] fired;
    int          partials;
    longint      partial_at;
    logic [63:0] partial_mask;
    longint      last_at;
    logic [63:0] last_mask;
    bit          done;
    bit          lost;
    longint      accept_at [OUTPUTS];
    bit          accept_sure [OUTPUTS];
    int          accept_vl [OUTPUTS];
    int          entry;                      // -1 until a dispatch names it
  } record_t;

  typedef struct {
    longint at;
    int     vl;
    int     entry;
    int     owner;                           // record index, -1 until known
    bit     sure;
  } accept_t;

  // CONFIGURATION
  int unsigned slice_id;
  int unsigned hold_time;
  int unsigned hold_floor;

  // TABLE WORDS
  logic [63:0] word_now [int];
  logic [63:0] word_pending [int];

  // DESCRIPTORS AND ACCEPTS
  record_t     records [$];
  int          live [int];                    // handle to record index
  accept_t     accept_log [OUTPUTS][$];
  int          flow_members [int][$];         // flow key to record indices, in the order taken
  int          named [OUTPUTS];               // dispatches that named each output

  // OUTPUT LINKS
  // Each link keeps its unpaired accepts by entry number, as accept_log indices.
  int          link_slot [OUTPUTS][ENTRIES];
  int          entry_owner [ENTRIES];         // record index that a dispatch has shown, -1 if none
  longint      entry_last_at [ENTRIES];       // sample of the entry's last dispatch
  bit          entry_reused [ENTRIES];        // accepted again since that dispatch
  int          paired_vl [OUTPUTS];           // VLs paired by the latest dispatch, -1 elsewhere
  longint      last_accept [OUTPUTS];
  int          last_accept_vl [OUTPUTS];
  logic [511:0] credit_log [$];

  // COUNTS AND RESULTS
  int          errors;
  int          printed;
  longint      taken_count;
  longint      last_count;
  longint      partial_count;
  longint      accept_count;
  int          free_observed;
  int          free_longest;
  bit          free_checked;
  int          short_gaps [5];
  int          longest_wait;
  longint      order_pairs;
  longint      flow_dispatch_checks;
  int          shortest_reuse_gap;
  longint      reuse_count;
  longint      dropped_accepts;

  function new();
    slice_id = 0;
    hold_time = 8;
    hold_floor = 8;
    errors = 0;
    printed = 0;
    taken_count = 0;
    last_count = 0;
    partial_count = 0;
    accept_count = 0;
    free_observed = 0;
    free_longest = 0;
    free_checked = 1'b0;
    short_gaps = '{default: 0};
    longest_wait = 0;
    order_pairs = 0;
    flow_dispatch_checks = 0;
    shortest_reuse_gap = -1;
    reuse_count = 0;
    dropped_accepts = 0;
    for (int o = 0; o < OUTPUTS; o++) begin
      named[o] = 0;
      last_accept[o] = -100;
      last_accept_vl[o] = -1;
      paired_vl[o] = -1;
      for (int t = 0; t < ENTRIES; t++)
        link_slot[o][t] = -1;
    end
    for (int t = 0; t < ENTRIES; t++) begin
      entry_owner[t] = -1;
      entry_last_at[t] = -1;
      entry_reused[t] = 1'b1;
    end
  endfunction

  function void fail(string text);
    errors++;
    if (printed < 30) begin
      $display("ERROR model: %s", text);
      printed++;
    end
  endfunction

  // CONFIGURATION
  function void set_slice_id(int unsigned value);
    slice_id = value;
  endfunction

  function void set_hold(int unsigned value);
    hold_time = value;
    if (value < hold_floor)
      hold_floor = value;
    foreach (live[handle]) begin
      if (records[live[handle]].hold_floor > value)
        records[live[handle]].hold_floor = value;
      if (records[live[handle]].hold_ceiling < value)
        records[live[handle]].hold_ceiling = value;
    end
  endfunction

  static function int word_key(int quadrant, int macro, int address);
    return quadrant * 2048 + macro * 256 + address;
  endfunction

  // TABLE WINDOW
  // A lookup that overlaps a window write may read either word, so the
  // descriptors held across a write keep both as alternatives.
  function void table_write_begin(int quadrant, int macro, int address, logic [63:0] data);
    int key;
    key = word_key(quadrant, macro, address);
    word_pending[key] = data;
    foreach (live[handle])
      add_alternative(live[handle], quadrant, macro, address);
  endfunction

  function void table_write_end(int quadrant, int macro, int address, bit done_ok);
    int key;
    key = word_key(quadrant, macro, address);
    if (done_ok)
      word_now[key] = word_pending[key];
    word_pending.delete(key);
  endfunction

  function bit word_known(int quadrant, int macro, int address);
    return word_now.exists(word_key(quadrant, macro, address));
  endfunction

  function logic [63:0] word_value(int quadrant, int macro, int address);
    return word_now[word_key(quadrant, macro, address)];
  endfunction

  function bit in_range(logic [15:0] mlid);
    return mlid[15:12] == 4'hC;
  endfunction

  // A flow is the descriptors of one link with one MLID and SL.
  function int flow_key(int index);
    return {records[index].port[3:0], records[index].mlid, records[index].sl};
  endfunction

  function void group_choice(int index, int group, logic [63:0] mask_word, logic [63:0] vl_word,
                             output logic [3:0] mask, output logic [3:0] vls [4]);
    int quadrant;
    int nibble;
    int output_id;
    logic [3:0] vl;
    quadrant = group / 4;
    nibble = records[index].mlid[3:0];
    mask = 4'b0;
    for (int j = 0; j < 4; j++) begin
      output_id = 4 * group + j;
      vl = vl_word[4 * ((group % 4) * 4 + j) +: 4];
      vls[j] = vl;
      if (in_range(records[index].mlid) && mask_word[4 * nibble + j] && vl < 8 &&
          output_id != 16 * slice_id + records[index].port)
        mask[j] = 1'b1;
    end
  endfunction

  function void push_alternative(int index, int group, logic [3:0] mask, logic [3:0] vls [4]);
    int count;
    count = records[index].alt_count[group];
    for (int a = 0; a < count; a++)
      if (records[index].alt_mask[group][a] == mask &&
          records[index].alt_vl[group][a] == vls)
        return;
    if (count == ALTS) begin
      fail($sformatf("handle %h: more than %0d table alternatives in group %0d", records[index].handle,
                     ALTS, group));
      return;
    end
    records[index].alt_mask[group][count] = mask;
    records[index].alt_vl[group][count] = vls;
    records[index].alt_count[group] = count + 1;
  endfunction

  function void add_alternative(int index, int quadrant, int macro, int address);
    logic [63:0] mask_word;
    logic [63:0] vl_word;
    logic [3:0]  mask;
    logic [3:0]  vls [4];
    int port_sl;
    if (!in_range(records[index].mlid))
      return;
    port_sl = {records[index].port[3:0], records[index].sl};
    for (int k = 0; k < 4; k++) begin
      int group;
      group = quadrant * 4 + k;
      if (macro == 4 && address == port_sl) begin
        mask_word = word_now[word_key(quadrant, k, records[index].mlid[11:4])];
        vl_word = word_pending[word_key(quadrant, 4, address)];
      end
      else if (macro == k && address == records[index].mlid[11:4]) begin
        mask_word = word_pending[word_key(quadrant, k, address)];
        vl_word = word_now.exists(word_key(quadrant, 4, port_sl)) ?
                  word_now[word_key(quadrant, 4, port_sl)] : 64'b0;
      end
      else
        continue;
      group_choice(index, group, mask_word, vl_word, mask, vls);
      push_alternative(index, group, mask, vls);
    end
  endfunction

  // DESCRIPTOR TAKEN ON A LINK
  function void take(int port, logic [15:0] mlid, logic [3:0] sl, logic [12:0] length,
                     logic [15:0] handle, longint now);
    record_t entry;
    int index;
    int port_sl;
    logic [63:0] mask_word;
    logic [63:0] vl_word;
    logic [3:0]  mask;
    logic [3:0]  vls [4];

    if (live.exists(handle)) begin
      fail($sformatf("handle %h taken twice while held (bench)", handle));
      return;
    end
    entry.port = port;
    entry.mlid = mlid;
    entry.sl = sl;
    entry.length = length;
    entry.handle = handle;
    entry.taken = now;
    entry.hold_floor = hold_time;
    entry.hold_ceiling = hold_time;
    entry.fired = '0;
    entry.partials = 0;
    entry.partial_at = -1;
    entry.partial_mask = '0;
    entry.last_at = -1;
    entry.last_mask = '0;
    entry.done = 1'b0;
    entry.lost = 1'b0;
    for (int o = 0; o < OUTPUTS; o++) begin
      entry.accept_at[o] = -1;
      entry.accept_sure[o] = 1'b0;
      entry.accept_vl[o] = -1;
    end
    entry.entry = -1;
    for (int g = 0; g < GROUPS; g++)
      entry.alt_count[g] = 0;
    records.push_back(entry);
    index = records.size() - 1;
    live[handle] = index;
    if (in_range(mlid))
      flow_members[flow_key(index)].push_back(index);
    taken_count++;

    port_sl = {port[3:0], sl};
    for (int g = 0; g < GROUPS; g++) begin
      int quadrant;
      int k;
      quadrant = g / 4;
      k = g % 4;
      if (!in_range(mlid)) begin
        mask = 4'b0;
        vls = '{default: 4'b0};
        push_alternative(index, g, mask, vls);
        continue;
      end
      if (!word_known(quadrant, k, mlid[11:4])) begin
        fail($sformatf("handle %h: mask word q%0d m%0d a%0h never written (bench)", handle, quadrant,
                       k, mlid[11:4]));
        mask_word = '0;
      end
      else
        mask_word = word_value(quadrant, k, mlid[11:4]);
      if (mask_word[4 * mlid[3:0] +: 4] != 4'b0 && !word_known(quadrant, 4, port_sl))
        fail($sformatf("handle %h: VL word q%0d a%0h never written (bench)", handle, quadrant, port_sl));
      vl_word = word_known(quadrant, 4, port_sl) ? word_value(quadrant, 4, port_sl) : 64'b0;
      group_choice(index, g, mask_word, vl_word, mask, vls);
      push_alternative(index, g, mask, vls);
    end
    for (int m = 0; m < 5; m++)
      for (int quadrant = 0; quadrant < 4; quadrant++) begin
        int address;
        address = (m == 4) ? port_sl : mlid[11:4];
        if (word_pending.exists(word_key(quadrant, m, address)))
          add_alternative(index, quadrant, m, address);
      end
  endfunction

  function logic [63:0] predicted(int index, int alternative);
    logic [63:0] mask;
    mask = '0;
    for (int g = 0; g < GROUPS; g++) begin
      int a;
      a = alternative < records[index].alt_count[g] ? alternative : 0;
      mask[4 * g +: 4] = records[index].alt_mask[g][a];
    end
    return mask;
  endfunction

  function bit may_want(int index, int output_id, int vl);
    int g;
    int j;
    g = output_id / 4;
    j = output_id % 4;
    for (int a = 0; a < records[index].alt_count[g]; a++)
      if (records[index].alt_mask[g][a][j] && records[index].alt_vl[g][a][j] == vl)
        return 1'b1;
    return 1'b0;
  endfunction

  // CREDIT AND ACCEPTS
  function void credit_sample(longint now, logic [511:0] flags);
    while (credit_log.size() < now)
      credit_log.push_back(credit_log.size() == 0 ? '0 : credit_log[credit_log.size() - 1]);
    if (credit_log.size() == now)
      credit_log.push_back(flags);
  endfunction

  function bit credit_at(longint when, int output_id, int vl);
    if (when < 0 || when >= credit_log.size())
      return 1'b0;
    return credit_log[when][output_id * 8 + vl];
  endfunction

  // An accept seen at sample s was decided in the cycle before, from the flag
  // registered on the edge before that, which the bench drove into sample s-2.
  // That register drops the VL of an accept seen at sample s-2, because a link
  // lowers the flag only after it has sampled the accept.
  function void accept(int output_id, int vl, int entry, longint now);
    accept_t item;
    int owner;

    accept_count++;
    if (!credit_at(now - 2, output_id, vl))
      fail($sformatf("t=%0d output %0d accepted on VL %0d whose credit flag was 0", now, output_id, vl));
    // A partial release that takes effect just after an accept frees the
    // output two cycles later, so only the register stage is a floor here.
    // The five-cycle loop is checked after the run, for last releases.
    if (now - last_accept[output_id] < 5 && now - last_accept[output_id] >= 2)
      short_gaps[now - last_accept[output_id]]++;
    if (now - last_accept[output_id] < 2)
      fail($sformatf("t=%0d output %0d accepted on consecutive cycles", now, output_id));
    if (now - last_accept[output_id] == 2 && vl == last_accept_vl[output_id])
      fail($sformatf("t=%0d output %0d accepted on VL %0d two cycles after an accept on the same VL", now,
                     output_id, vl));
    last_accept[output_id] = now;
    last_accept_vl[output_id] = vl;

    if (entry >= ENTRIES) begin
      fail($sformatf("t=%0d output %0d accepted entry %0d of %0d", now, output_id, entry, ENTRIES));
      return;
    end

    // Entry reuse
    if (!entry_reused[entry]) begin
      int gap;
      gap = int'(now - entry_last_at[entry]);
      entry_reused[entry] = 1'b1;
      reuse_count++;
      if (shortest_reuse_gap < 0 || gap < shortest_reuse_gap)
        shortest_reuse_gap = gap;
      dr23_reuse_gap : assert (gap >= REUSE_GAP)
      else fail($sformatf("t=%0d output %0d accepted entry %0d %0d cycles after its last dispatch, under %0d",
                          now, output_id, entry, gap, REUSE_GAP));
    end

    // One VL per entry number at each link
    if (link_slot[output_id][entry] >= 0) begin
      fail($sformatf("t=%0d output %0d accepted entry %0d while it still holds the entry's accept of t=%0d",
                     now, output_id, entry, accept_log[output_id][link_slot[output_id][entry]].at));
      return;
    end
    owner = entry_owner[entry];
    item.at = now;
    item.vl = vl;
    item.entry = entry;
    item.owner = owner;
    item.sure = 1'b0;
    accept_log[output_id].push_back(item);
    link_slot[output_id][entry] = accept_log[output_id].size() - 1;

    // A descriptor already seen in this entry must want the output on this VL
    if (owner >= 0 && (records[owner].fired[output_id] || !may_want(owner, output_id, vl)))
      fail($sformatf("t=%0d output %0d accepted entry %0d on VL %0d, which handle %h in that entry cannot take",
                     now, output_id, entry, vl, records[owner].handle));
  endfunction

  function void narrow(int index, int output_id, int vl);
    int g;
    int j;
    int kept;
    g = output_id / 4;
    j = output_id % 4;
    kept = 0;
    for (int a = 0; a < records[index].alt_count[g]; a++)
      if (records[index].alt_mask[g][a][j] && records[index].alt_vl[g][a][j] == vl) begin
        records[index].alt_mask[g][kept] = records[index].alt_mask[g][a];
        records[index].alt_vl[g][kept] = records[index].alt_vl[g][a];
        kept++;
      end
    records[index].alt_count[g] = kept;
  endfunction

  // ORDER WITHIN A FLOW
  // Each output takes the descriptors of one flow in the order the link
  // took them, and its link gets their dispatches in that order too.
  function void check_flow_order(int index, int output_id);
    int key;
    key = flow_key(index);
    foreach (flow_members[key][i]) begin
      int other;
      other = flow_members[key][i];
      if (other == index || records[other].lost || records[index].lost ||
          !records[other].accept_sure[output_id] || records[other].accept_at[output_id] < 0)
        continue;
      order_pairs++;
      dr19_flow_order_at_output : assert ((records[other].taken < records[index].taken) ==
                                          (records[other].accept_at[output_id] < records[index].accept_at[output_id]))
      else fail($sformatf("output %0d accepted handle %h (taken at t=%0d) at t=%0d and handle %h (taken at t=%0d) at t=%0d, against the order of their flow (link %0d, MLID %h, SL %0d)",
                          output_id, records[other].handle, records[other].taken, records[other].accept_at[output_id],
                          records[index].handle, records[index].taken, records[index].accept_at[output_id],
                          records[index].port, records[index].mlid, records[index].sl));
    end
  endfunction

  // Every table word that a descriptor may have read names the output.
  function bit surely_wants(int index, int output_id);
    int g;
    g = output_id / 4;
    if (records[index].alt_count[g] == 0)
      return 1'b0;
    for (int a = 0; a < records[index].alt_count[g]; a++)
      if (!records[index].alt_mask[g][a][output_id % 4])
        return 1'b0;
    return 1'b1;
  endfunction

  function bit surely_in_quadrant(int index, int quadrant);
    for (int g = 4 * quadrant; g < 4 * quadrant + 4; g++) begin
      bit every;
      every = records[index].alt_count[g] > 0;
      for (int a = 0; a < records[index].alt_count[g]; a++)
        if (records[index].alt_mask[g][a] == 4'b0)
          every = 1'b0;
      if (every)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // An older descriptor of the flow that the output has still to be named for
  // must come first. The order holds only where every descriptor of the flow
  // taken between the two names the output's quadrant, as a rewritten table
  // word can leave one that names none.
  function void check_flow_dispatch(int index, int output_id, longint now);
    int key;
    key = flow_key(index);
    foreach (flow_members[key][i]) begin
      int older;
      bit linked;
      older = flow_members[key][i];
      if (records[older].taken >= records[index].taken)
        break;
      if (records[older].lost || !surely_wants(older, output_id))
        continue;
      flow_dispatch_checks++;
      if (records[older].fired[output_id])
        continue;
      linked = 1'b1;
      for (int k = i + 1; k < flow_members[key].size() && flow_members[key][k] != index; k++)
        if (!records[flow_members[key][k]].lost && !surely_in_quadrant(flow_members[key][k], output_id / 16))
          linked = 1'b0;
      dr22_flow_dispatch_order : assert (!linked)
      else fail($sformatf("t=%0d output %0d named for handle %h (taken at t=%0d) before handle %h (taken at t=%0d), the older of their flow (link %0d, MLID %h, SL %0d)",
                          now, output_id, records[index].handle, records[index].taken, records[older].handle,
                          records[older].taken, records[index].port, records[index].mlid, records[index].sl));
    end
  endfunction

  // DISPATCH
  // Output link o pairs a dispatch that names it with its accept of the
  // dispatch's entry, which must have taken this descriptor on its own VL.
  function void dispatch(bit last, logic [15:0] handle, logic [12:0] length, logic [5:0] ingress, int entry,
                         logic [63:0] mask, longint now);
    int index;
    logic [63:0] expected;
    string kind;

    for (int o = 0; o < OUTPUTS; o++)
      paired_vl[o] = -1;
    kind = last ? "last" : "partial";
    if (!live.exists(handle)) begin
      fail($sformatf("t=%0d %s dispatch of handle %h, which no held descriptor has", now, kind, handle));
      return;
    end
    index = live[handle];
    expected = predicted(index, 0);

    if (length != records[index].length)
      fail($sformatf("t=%0d handle %h: length %0d, expected %0d", now, handle, length,
                     records[index].length));
    if (ingress != 16 * slice_id + records[index].port)
      fail($sformatf("t=%0d handle %h: ingress %0d, expected %0d", now, handle, ingress,
                     16 * slice_id + records[index].port));
    dr8_partial_not_empty : assert (last || mask != '0)
    else fail($sformatf("t=%0d handle %h: partial dispatch with an empty mask", now, handle));
    if ((mask & records[index].fired) != '0)
      fail($sformatf("t=%0d handle %h: outputs %h dispatched twice", now, handle,
                     mask & records[index].fired));

    // Entry of the descriptor
    if (entry >= ENTRIES) begin
      fail($sformatf("t=%0d handle %h: dispatch of entry %0d of %0d", now, handle, entry, ENTRIES));
      return;
    end
    if (records[index].entry >= 0 && records[index].entry != entry)
      fail($sformatf("t=%0d handle %h: dispatch of entry %0d, before of entry %0d", now, handle, entry,
                     records[index].entry));
    if (entry_owner[entry] >= 0 && entry_owner[entry] != index)
      fail($sformatf("t=%0d handle %h: dispatch of entry %0d, which handle %h still holds", now, handle, entry,
                     records[entry_owner[entry]].handle));
    records[index].entry = entry;
    entry_owner[entry] = index;

    for (int o = 0; o < OUTPUTS; o++) begin
      int slot;
      accept_t paired;
      if (!mask[o] || records[index].fired[o])
        continue;
      named[o]++;
      slot = link_slot[o][entry];
      dr22_dispatch_pairs_by_entry : assert (slot >= 0)
      else begin
        fail($sformatf("t=%0d handle %h: dispatch names output %0d for entry %0d, which the output holds no accept of (mask %h, expected %h)",
                       now, handle, o, entry, mask, expected));
        continue;
      end
      paired = accept_log[o][slot];
      dr22_dispatch_pairs_by_entry_vl : assert (paired.at > records[index].taken + 1 && paired.at <= now - FIRE_DELAY &&
                                                (paired.owner < 0 || paired.owner == index) &&
                                                may_want(index, o, paired.vl))
      else fail($sformatf("t=%0d handle %h: dispatch naming output %0d pairs with its accept of entry %0d at t=%0d on VL %0d, which the descriptor (taken at t=%0d) cannot own",
                          now, handle, o, entry, paired.at, paired.vl, records[index].taken));
      link_slot[o][entry] = -1;
      paired_vl[o] = paired.vl;
      accept_log[o][slot].owner = index;
      accept_log[o][slot].sure = 1'b1;
      records[index].accept_at[o] = paired.at;
      records[index].accept_sure[o] = 1'b1;
      records[index].accept_vl[o] = paired.vl;
      check_dispatch_wait(index, o, paired.at, now);
      narrow(index, o, paired.vl);
      check_flow_order(index, o);
      check_flow_dispatch(index, o, now);
    end
    records[index].fired |= mask;

    for (int g = 0; g < GROUPS; g++) begin
      logic [3:0] fired;
      int kept;
      fired = records[index].fired[4 * g +: 4];
      kept = 0;
      for (int a = 0; a < records[index].alt_count[g]; a++)
        if ((fired & ~records[index].alt_mask[g][a]) == 4'b0 &&
            (!last || fired == records[index].alt_mask[g][a])) begin
          records[index].alt_mask[g][kept] = records[index].alt_mask[g][a];
          records[index].alt_vl[g][kept] = records[index].alt_vl[g][a];
          kept++;
        end
      if (kept == 0) begin
        fail($sformatf("t=%0d handle %h port %0d mlid %h: %s dispatch mask %h, outputs %0d..%0d fired %b, predicted %h",
                       now, handle, records[index].port, records[index].mlid, kind, mask, 4 * g, 4 * g + 3,
                       fired, expected));
        kept = records[index].alt_count[g];
      end
      records[index].alt_count[g] = kept;
    end

    if (last) begin
      records[index].done = 1'b1;
      records[index].last_at = now;
      records[index].last_mask = mask;
      live.delete(handle);
      last_count++;
      entry_owner[entry] = -1;
      entry_last_at[entry] = now;
      entry_reused[entry] = 1'b0;
      for (int o = 0; o < OUTPUTS; o++)
        if (link_slot[o][entry] >= 0)
          fail($sformatf("t=%0d handle %h: output %0d still holds its accept of entry %0d at t=%0d after the entry's last dispatch",
                         now, handle, o, entry, accept_log[o][link_slot[o][entry]].at));
    end
    else begin
      if (records[index].partials == 0) begin
        records[index].partial_at = now;
        records[index].partial_mask = mask;
      end
      records[index].partials++;
      partial_count++;
    end
  endfunction

  // ACCEPT TO DISPATCH
  // The bound of the interface specification, section "Dispatch": the latest
  // partial release that fires an output, then the wait for the dispatch.
  static function int dispatch_wait_bound(int hold);
    return hold + 3 + 4 * (mcf_pkg::ENTRIES + 8);
  endfunction

  function void check_dispatch_wait(int index, int output_id, longint accepted_at, longint now);
    longint bound;
    bound = dispatch_wait_bound(records[index].hold_ceiling);
    if (now - accepted_at > longest_wait)
      longest_wait = now - accepted_at;
    dr22_dispatch_wait_bounded : assert (now - accepted_at <= bound)
    else fail($sformatf("t=%0d handle %h: output %0d accepted at t=%0d waited %0d cycles for its dispatch, over %0d",
                        now, records[index].handle, output_id, accepted_at, now - accepted_at, bound));
  endfunction

  // CORE RESET
  // The descriptors are lost when the reset acts. The links keep their
  // unpaired accepts until core_rst_n rises (drop_unpaired).
  function void core_reset();
    foreach (live[handle])
      records[live[handle]].lost = 1'b1;
    live.delete();
    for (int t = 0; t < ENTRIES; t++)
      entry_owner[t] = -1;
    taken_count = 0;
    last_count = 0;
    partial_count = 0;
    slice_id = 0;
    hold_time = 8;
    if (hold_floor > 8)
      hold_floor = 8;
  endfunction

  // Unpaired accepts dropped by the links, as output * 8 + VL for the credit they give back
  function void drop_unpaired(output int flags [$]);
    flags.delete();
    for (int o = 0; o < OUTPUTS; o++)
      for (int t = 0; t < ENTRIES; t++)
        if (link_slot[o][t] >= 0) begin
          flags.push_back(o * 8 + accept_log[o][link_slot[o][t]].vl);
          link_slot[o][t] = -1;
          dropped_accepts++;
        end
  endfunction

  function int outstanding();
    return live.size();
  endfunction

  function int unmatched();
    int count;
    count = 0;
    for (int o = 0; o < OUTPUTS; o++)
      for (int t = 0; t < ENTRIES; t++)
        count += int'(link_slot[o][t] >= 0);
    return count;
  endfunction

  function int find(logic [15:0] handle);
    for (int i = records.size() - 1; i >= 0; i--)
      if (records[i].handle == handle)
        return i;
    return -1;
  endfunction

  // DRAINED
  function void check_drained(longint now);
    foreach (live[handle])
      fail($sformatf("t=%0d handle %h port %0d (taken at %0d, fired %h of %h) never got its last dispatch",
                     now, handle, records[live[handle]].port, records[live[handle]].taken,
                     records[live[handle]].fired, predicted(live[handle], 0)));
    for (int o = 0; o < OUTPUTS; o++)
      for (int t = 0; t < ENTRIES; t++)
        if (link_slot[o][t] >= 0)
          fail($sformatf("output %0d accept of entry %0d at t=%0d on VL %0d was never dispatched", o, t,
                         accept_log[o][link_slot[o][t]].at, accept_log[o][link_slot[o][t]].vl));
  endfunction

  // A descriptor that an older one of its flow may still hold back. The older
  // one counts from its take until a few cycles after its last dispatch,
  // when its entry is back on the free list.
  function bit may_follow(int index);
    int key;
    key = flow_key(index);
    foreach (flow_members[key][i]) begin
      int other;
      other = flow_members[key][i];
      if (records[other].taken < records[index].taken &&
          (records[other].last_at < 0 || records[other].last_at + 3 >= records[index].taken))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // ACCEPT TO FREE
  // Only the ports are seen, so an entry's release is inferred. When the last
  // release of X follows its completing accept at sample t, each output that
  // held X is free from sample t+5. If the entry that the output accepts next,
  // or one of the few after it, had already been accepted elsewhere by sample
  // t+5 (so its lookup was done) with credit on its VL at samples t+3 and t+4,
  // the output must accept again by sample t+6. An entry that may follow an
  // older one of its flow counts only with an accept in the output's own
  // quadrant, where that shows it no longer waits. Only accepts whose owner
  // was certain are used. An output whose next requester was not yet looked
  // up, or a partial release, which has no port-visible start, is not measured.
  function void check_free_times();
    if (free_checked)
      return;
    free_checked = 1'b1;
    for (int x = 0; x < records.size(); x++) begin
      longint complete;
      longint first;
      bit usable;
      if (!records[x].done || records[x].last_mask == '0)
        continue;
      complete = -1;
      first = -1;
      usable = 1'b1;
      for (int o = 0; o < OUTPUTS; o++) begin
        if (records[x].accept_at[o] < 0)
          continue;
        if (first < 0 || records[x].accept_at[o] < first)
          first = records[x].accept_at[o];
        if (records[x].last_mask[o]) begin
          if (!records[x].accept_sure[o])
            usable = 1'b0;
          if (records[x].accept_at[o] > complete)
            complete = records[x].accept_at[o];
        end
      end
      if (!usable)
        continue;

      for (int o = 0; o < OUTPUTS; o++) begin
        int position;
        longint next_at;
        bit waits;
        bit follows;
        if (!records[x].last_mask[o])
          continue;
        position = -1;
        foreach (accept_log[o][i])
          if (accept_log[o][i].owner == x) begin
            position = i;
            break;
          end
        if (position < 0 || position + 1 >= accept_log[o].size())
          continue;
        next_at = accept_log[o][position + 1].at;

        // Held until the release, when no partial release can have come first
        if (records[x].partials == 0 && complete + 3 <= first + records[x].hold_floor)
          if (next_at < complete + 5)
            fail($sformatf("output %0d accepted at t=%0d while it still held handle %h (completed at t=%0d)",
                           o, next_at, records[x].handle, complete));

        waits = 1'b0;
        for (int i = position + 1; i < accept_log[o].size() && i <= position + LOOKAHEAD; i++) begin
          int y;
          longint looked_up;
          y = accept_log[o][i].owner;
          if (y < 0 || !accept_log[o][i].sure)
            continue;
          looked_up = -1;
          follows = may_follow(y);
          for (int p = 0; p < OUTPUTS; p++)
            if ((!follows || p / 16 == o / 16) && records[y].accept_sure[p] && records[y].accept_at[p] >= 0 &&
                (looked_up < 0 || records[y].accept_at[p] < looked_up))
              looked_up = records[y].accept_at[p];
          if (looked_up >= 0 && looked_up <= complete + 5 &&
              credit_at(complete + 3, o, accept_log[o][i].vl) &&
              credit_at(complete + 4, o, accept_log[o][i].vl))
            waits = 1'b1;
        end
        if (!waits)
          continue;
        free_observed++;
        if (next_at - complete > free_longest)
          free_longest = next_at - complete;
        dr1_freed_within_6 : assert (next_at - complete <= 6)
        else fail($sformatf("output %0d: handle %h completed at t=%0d, the output accepted again only at t=%0d with a request waiting",
                            o, records[x].handle, complete, next_at));
      end
    end
  endfunction

  // HOLD TIME FLOOR
  // A partial release comes HOLD_TIME cycles after the entry's first accept at
  // the earliest, and the release-to-dispatch path is the one of last
  // releases, so a first partial dispatch follows the first accept by at least
  // the hold time plus the shortest accept-to-last-dispatch time of the run.
  // The first accept is held until that release, so it is one of the outputs
  // of the first partial dispatch; records whose accepts there are not all
  // certain are left out.
  function void check_partial_times();
    longint shortest;
    shortest = -1;
    foreach (records[x]) begin
      longint complete;
      bit usable;
      if (!records[x].done || records[x].partials != 0 || records[x].last_mask == '0)
        continue;
      complete = -1;
      usable = 1'b1;
      for (int o = 0; o < OUTPUTS; o++)
        if (records[x].last_mask[o]) begin
          usable &= records[x].accept_sure[o] && records[x].accept_at[o] >= 0;
          if (records[x].accept_at[o] > complete)
            complete = records[x].accept_at[o];
        end
      if (usable && (shortest < 0 || records[x].last_at - complete < shortest))
        shortest = records[x].last_at - complete;
    end
    if (shortest < 0)
      return;

    foreach (records[x]) begin
      longint first;
      bit usable;
      if (records[x].lost || records[x].partials == 0)
        continue;
      first = -1;
      usable = 1'b1;
      for (int o = 0; o < OUTPUTS; o++)
        if (records[x].partial_mask[o]) begin
          usable &= records[x].accept_sure[o] && records[x].accept_at[o] >= 0;
          if (first < 0 || records[x].accept_at[o] < first)
            first = records[x].accept_at[o];
        end
      if (usable && records[x].partial_at - first < records[x].hold_floor + shortest)
        fail($sformatf("handle %h: partial dispatch at t=%0d, %0d cycles after its first accept, under the hold time %0d plus %0d",
                       records[x].handle, records[x].partial_at, records[x].partial_at - first,
                       records[x].hold_floor, shortest));
    end
  endfunction

endclass
