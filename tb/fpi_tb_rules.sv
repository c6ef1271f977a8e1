package fpi_tb_rules;
  timeunit 1ns;
  timeprecision 1ps;
  import fpi_tb_pkg::*;

  // The verdict rules of the interface specification, applied in verdict order.
  // Verdicts leave in acceptance order, so when a verdict is judged every earlier
  // lookup, and the time at which its verdict left, is already known.
  //
  // Outcomes that the specification leaves free, all of which are accepted:
  // - a lookup accepted at the edge at which an earlier identical lookup's
  //   verdict left may be a copy of it or be decided by rules 2 to 4;
  // - a lookup that reaches its slice while a Bloom clear is on its way may see
  //   the summary before or after the clear;
  // - a stored fingerprint whose index read fails may still be a duplicate when
  //   its container is resident;
  // - whether a probe sees an insert of the same cycle, the victim slot, and so
  //   whether a duplicate comes from the cache or from DRAM (the verdict is the same).

  // LOOKUPS THAT HOLD AN IN-FLIGHT ENTRY
  typedef struct {
    bit [15:0] tag;
    longint accept;
    longint depart;
    int serial;
  } holder_t;

  holder_t holder[bit [255:0]];    // latest lookup of each fingerprint that was not a copy

  typedef struct {
    bit [255:0] hash;
    longint depart;
    int serial;
    int previous;                  // earlier lookup with the same key, or -1
  } keyed_t;

  keyed_t keyed[$];
  int key_latest[bit [57:0]];

  // BLOOM SUMMARY
  // Every lookup that is not a copy leaves its four bits set: a Bloom-negative
  // lookup sets them, and a Bloom-positive one found them set. So a bit is set
  // when some earlier lookup of the slice carried it and no clear came between.
  int setter[int];                 // latest lookup that carried the bit, by serial

  // A clear falls between two lookups of each slice. Lookups before serial
  // `low` are surely before it, lookups from serial `high` on surely after it.
  typedef struct {
    int low;
    int high;
  } window_t;

  window_t clears[$];

  // EXPECTED COUNTERS SINCE rst_n
  int lost_signature_least = 0;
  int lost_signature_most = 0;
  int lost_axi_least = 0;
  int lost_axi_most = 0;
  int false_match_least = 0;
  int false_match_most = 0;
  int stale_way_most = 0;
  int bloom_clears_requested = 0;

  localparam int LOSS_NONE = 0;
  localparam int LOSS_SIGNATURE = 1;
  localparam int LOSS_AXI = 2;

  typedef struct {
    bit [1:0] kind;
    bit [39:0] container;
    bit [6:0] entry;
    int loss;
  } outcome_t;

  function automatic void rules_reset();
    holder.delete();
    keyed.delete();
    key_latest.delete();
    setter.delete();
    clears.delete();
    lost_signature_least = 0;
    lost_signature_most = 0;
    lost_axi_least = 0;
    lost_axi_most = 0;
    false_match_least = 0;
    false_match_most = 0;
    stale_way_most = 0;
    bloom_clears_requested = 0;
  endfunction

  function automatic void clear_requested(int low);
    window_t window;
    window.low = low;
    window.high = 32'h7FFF_FFFF;
    clears.push_back(window);
    bloom_clears_requested++;
  endfunction

  function automatic void clear_finished(int high);
    if (clears.size() > 0)
      clears[clears.size() - 1].high = high;
  endfunction

  function automatic int bloom_bit(bit [255:0] hash, int which);
    bit [6:0] position = hash[188 - 7 * which -: 7];
    return int'({hash[255:254], hash[197:189], position});
  endfunction

  function automatic bit maybe_cleared(int set_serial, int serial);
    foreach (clears[i]) begin
      int first = (clears[i].low > set_serial + 1) ? clears[i].low : set_serial + 1;
      int last = (clears[i].high < serial) ? clears[i].high : serial;
      if (first <= last)
        return 1;
    end
    return 0;
  endfunction

  function automatic bit surely_cleared(int set_serial, int serial);
    foreach (clears[i])
      if (clears[i].low > set_serial && clears[i].high <= serial)
        return 1;
    return 0;
  endfunction

  // RULE 4: THE DRAM INDEX
  function automatic outcome_t dram_outcome(bit [255:0] hash);
    outcome_t outcome;
    longint unsigned bucket = index_bucket(hash);
    outcome.kind = KIND_UNIQUE;
    outcome.container = 0;
    outcome.entry = 0;
    outcome.loss = LOSS_NONE;
    if (index_error.exists(bucket)) begin
      outcome.loss = LOSS_AXI;
      return outcome;
    end
    if (!index_words.exists(bucket))
      return outcome;
    for (int e = 0; e < 4; e++) begin
      bit [127:0] item = index_words[bucket][128 * e +: 128];
      if (item[127] && item[47:0] == hash[245:198]) begin
        bit [39:0] container = item[87:48];
        bit [6:0] entry = item[94:88];
        if (container_error_beat.exists(container))
          outcome.loss = LOSS_AXI;
        else if (container_entries.exists({container, entry})
                 && container_entries[{container, entry}] == hash) begin
          outcome.kind = KIND_DUPLICATE;
          outcome.container = container;
          outcome.entry = entry;
        end else
          outcome.loss = LOSS_SIGNATURE;
        return outcome;
      end
    end
    return outcome;
  endfunction

  // RULE 1 HELPERS
  // Entries of other fingerprints on the same key: surely in flight when the
  // lookup reaches its slice, or perhaps still there.
  function automatic void count_key_matches(bit [255:0] hash, longint accept,
                                            output int surely, output int perhaps);
    int position;
    int walked = 0;
    surely = 0;
    perhaps = 0;
    if (!key_latest.exists(key_of(hash)))
      return;
    position = key_latest[key_of(hash)];
    while (position >= 0 && walked < 64) begin
      keyed_t other = keyed[position];
      if (other.hash != hash && holder.exists(other.hash)
          && holder[other.hash].serial == other.serial) begin
        if (other.depart > accept)
          surely++;
        else
          perhaps++;
      end
      position = other.previous;
      walked++;
    end
  endfunction

  function automatic string describe(bit [1:0] kind, bit [39:0] container, bit [6:0] entry);
    case (kind)
      KIND_UNIQUE: return "unique";
      KIND_DUPLICATE: return $sformatf("duplicate %010h/%0d", container, entry);
      KIND_COPY: return "copy";
      default: return "kind 3";
    endcase
  endfunction

  // JUDGE ONE VERDICT
  // Returns an empty string when the verdict is allowed, else what is wrong.
  function automatic string judge(lookup_t lookup, bit [1:0] kind, bit [39:0] container,
                                  bit [6:0] entry, bit [15:0] ref_tag, longint depart);
    bit [255:0] hash = lookup.hash;
    bit have_earlier = holder.exists(hash);
    holder_t earlier;
    bit must_copy;
    int surely;
    int perhaps;
    int oldest = 32'h7FFF_FFFF;
    bit maybe_negative = 0;
    bit maybe_positive;
    outcome_t outcome;
    bit cached;
    string problem = "";
    keyed_t entry_record;

    if (have_earlier)
      earlier = holder[hash];
    must_copy = have_earlier && lookup.accept < earlier.depart;
    count_key_matches(hash, lookup.accept, surely, perhaps);

    // rule 1
    if (kind == KIND_COPY) begin
      false_match_most += surely + perhaps;
      if (!have_earlier)
        return "copy, but no earlier lookup of this fingerprint can be in flight";
      if (ref_tag != earlier.tag)
        return $sformatf("copy of tag %04h, but the earlier lookup in flight has tag %04h",
                         ref_tag, earlier.tag);
      if (lookup.accept > earlier.depart)
        return $sformatf("copy of tag %04h, whose verdict left at cycle %0d, before this lookup was accepted",
                         earlier.tag, earlier.depart);
      return "";
    end
    if (must_copy)
      problem = $sformatf("%s, but it must be a copy of tag %04h, accepted at cycle %0d with its verdict leaving at cycle %0d",
                          describe(kind, container, entry), earlier.tag, earlier.accept, earlier.depart);
    false_match_least += surely;
    false_match_most += surely + perhaps;

    // rule 2
    for (int which = 0; which < 4; which++) begin
      int position = bloom_bit(hash, which);
      int serial = setter.exists(position) ? setter[position] : -1;
      if (serial < 0 || maybe_cleared(serial, lookup.serial))
        maybe_negative = 1;
      if (serial < oldest)
        oldest = serial;
    end
    maybe_positive = oldest >= 0 && !surely_cleared(oldest, lookup.serial);
    for (int which = 0; which < 4; which++)
      setter[bloom_bit(hash, which)] = lookup.serial;

    // this lookup now holds the fingerprint's entry
    earlier.tag = lookup.tag;
    earlier.accept = lookup.accept;
    earlier.depart = depart;
    earlier.serial = lookup.serial;
    holder[hash] = earlier;
    entry_record.hash = hash;
    entry_record.depart = depart;
    entry_record.serial = lookup.serial;
    entry_record.previous = key_latest.exists(key_of(hash)) ? key_latest[key_of(hash)] : -1;
    keyed.push_back(entry_record);
    key_latest[key_of(hash)] = keyed.size() - 1;
    if (maybe_positive)
      stale_way_most += 2;

    if (problem != "")
      return problem;

    // rules 3 and 4
    outcome = dram_outcome(hash);
    cached = stored_at.exists(hash) && !container_error_beat.exists(stored_at[hash][46:7]);
    if (kind == KIND_UNIQUE) begin
      if (!maybe_positive)
        return "";
      if (outcome.kind == KIND_UNIQUE) begin
        if (outcome.loss == LOSS_SIGNATURE) begin
          lost_signature_most++;
          if (!maybe_negative)
            lost_signature_least++;
        end
        if (outcome.loss == LOSS_AXI) begin
          lost_axi_most++;
          if (!maybe_negative)
            lost_axi_least++;
        end
        return "";
      end
      if (maybe_negative)
        return "";
      return $sformatf("unique, but its Bloom bits are set and the DRAM index names it at %010h/%0d (expected duplicate)",
                       outcome.container, outcome.entry);
    end
    if (kind == KIND_DUPLICATE) begin
      if (!maybe_positive)
        return $sformatf("%s, but its Bloom bits cannot all be set (expected unique)",
                         describe(kind, container, entry));
      if (outcome.kind == KIND_DUPLICATE && outcome.container == container && outcome.entry == entry)
        return "";
      if (cached && stored_at[hash] == {container, entry})
        return "";
      if (outcome.kind == KIND_DUPLICATE)
        return $sformatf("%s, expected duplicate %010h/%0d", describe(kind, container, entry),
                         outcome.container, outcome.entry);
      return $sformatf("%s, but that entry does not hold this fingerprint (expected unique)",
                       describe(kind, container, entry));
    end
    return "kind 3 is never sent";
  endfunction

endpackage
