package lltlb_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // FIELD CODES
  localparam bit [1:0] OP_LOOKUP   = 2'd0;
  localparam bit [1:0] OP_INV_VA   = 2'd1;
  localparam bit [1:0] OP_INV_ASID = 2'd2;
  localparam bit [1:0] OP_INV_VMID = 2'd3;

  localparam bit [1:0] ST_TRANSLATION = 2'd0;
  localparam bit [1:0] ST_FAULT       = 2'd1;
  localparam bit [1:0] ST_INV_DONE    = 2'd2;
  localparam bit [1:0] ST_PERMISSION  = 2'd3;

  localparam bit [1:0] ACC_LOAD  = 2'd0;
  localparam bit [1:0] ACC_STORE = 2'd1;
  localparam bit [1:0] ACC_FETCH = 2'd2;

  localparam bit [13:0] ATTR_R = 14'h0001;
  localparam bit [13:0] ATTR_W = 14'h0002;
  localparam bit [13:0] ATTR_X = 14'h0004;
  localparam bit [13:0] ATTR_U = 14'h0008;

  localparam int PORT_AHB   = 8;
  localparam int PORT_BLOCK = 9;   // BIST and core reset, which clear every entry

  typedef enum int {INV_VA = 1, INV_ASID = 2, INV_VMID = 3, INV_ALL = 4} inv_kind_e;

  // WORD LAYOUTS
  typedef struct packed {
    bit [15:0] vmid;
    bit [15:0] asid;
    bit [35:0] vpn;
    bit [7:0]  id;
    bit [1:0]  access;
    bit [1:0]  opcode;
  } request_t;

  typedef struct packed {
    bit [13:0] attr;
    bit [39:0] ppn;
    bit [1:0]  status;
    bit [7:0]  id;
  } response_t;

  typedef struct packed {
    bit [1:0]  zero;
    bit [1:0]  access;
    bit [15:0] vmid;
    bit [15:0] asid;
    bit [35:0] vpn;
    bit [4:0]  index;
    bit [2:0]  slice;
  } walk_t;

  typedef struct packed {
    bit [26:0] zero;
    bit [35:0] vpn;
    bit        glb;
    bit [13:0] attr;
    bit [39:0] ppn;
    bit [1:0]  status;
    bit [4:0]  index;
    bit [2:0]  slice;
  } fill_t;

  typedef struct {
    bit        present;
    bit        glb;
    bit [39:0] ppn;
    bit [13:0] attr;
    bit [1:0]  fault_code;   // fill status when not present, 1 to 3
    int        version;
  } pte_t;

  // PERMISSION AND RESPONSE RULES
  function automatic bit permitted(bit [13:0] attr, bit [1:0] access);
    case (access)
      ACC_STORE: return attr[1];
      ACC_FETCH: return attr[2];
      default:   return attr[0];
    endcase
  endfunction

  function automatic response_t expected_response(pte_t pte, bit [1:0] access, bit [7:0] id);
    response_t rsp;
    rsp = '0;
    rsp.id = id;
    if (!pte.present)
      rsp.status = ST_FAULT;
    else if (!permitted(pte.attr, access))
      rsp.status = ST_PERMISSION;
    else begin
      rsp.status = ST_TRANSLATION;
      rsp.ppn = pte.ppn;
      rsp.attr = pte.attr;
    end
    return rsp;
  endfunction

  function automatic fill_t fill_word(walk_t walk, pte_t pte, bit [53:0] junk);
    fill_t fill;
    fill = '0;
    fill.slice = walk.slice;
    fill.index = walk.index;
    fill.vpn = walk.vpn;
    if (pte.present) begin
      fill.status = 2'd0;
      fill.ppn = pte.ppn;
      fill.attr = pte.attr;
      fill.glb = pte.glb;
    end else begin
      // Faults carry junk in the mapping fields, which the block must not pass on.
      fill.status = pte.fault_code;
      fill.ppn = junk[39:0];
      fill.attr = junk[53:40];
      fill.glb = 1'b0;
    end
    return fill;
  endfunction

  function automatic string request_text(request_t req);
    return $sformatf("op %0d id %02h acc %0d vmid %04h asid %04h vpn %09h", req.opcode, req.id,
                     req.access, req.vmid, req.asid, req.vpn);
  endfunction

  function automatic string response_text(response_t rsp);
    return $sformatf("id %02h status %0d ppn %010h attr %04h", rsp.id, rsp.status, rsp.ppn, rsp.attr);
  endfunction

  function automatic string pte_text(pte_t pte);
    string text;
    if (!pte.present)
      return $sformatf("v%0d absent (status %0d)", pte.version, pte.fault_code);
    text = $sformatf("v%0d ppn %010h attr %04h", pte.version, pte.ppn, pte.attr);
    if (pte.glb)
      text = {text, " global"};
    return text;
  endfunction

  // PAGE TABLES
  class page_table;
    pte_t private_map[bit [67:0]];   // {vmid, asid, vpn}
    pte_t global_map[bit [51:0]];    // {vmid, vpn}
    int   next_version;

    function new();
      next_version = 1;
    endfunction

    static function bit [63:0] mix(bit [63:0] value);
      bit [63:0] h;
      h = value ^ (value >> 31);
      h = h * 64'hBF58476D1CE4E5B9;
      h = h ^ (h >> 27);
      h = h * 64'h94D049BB133111EB;
      return h ^ (h >> 31);
    endfunction

    static function bit [63:0] key_hash(bit [15:0] vmid, bit [15:0] asid, bit [35:0] vpn, int version);
      return mix({vmid, asid, 32'd0} ^ {28'd0, vpn} ^ mix({32'd0, version}));
    endfunction

    // Unmapped keys read as a present page with every permission, and a PPN made from the key.
    function pte_t base_pte(bit [15:0] vmid, bit [15:0] asid, bit [35:0] vpn);
      pte_t pte;
      bit [63:0] h;
      h = key_hash(vmid, asid, vpn, 0);
      pte.present = 1'b1;
      pte.glb = 1'b0;
      pte.ppn = h[39:0];
      pte.attr = {h[49:40], 4'b1111};
      pte.fault_code = 2'd1;
      pte.version = 0;
      return pte;
    endfunction

    function pte_t lookup(bit [15:0] vmid, bit [15:0] asid, bit [35:0] vpn);
      if (global_map.exists({vmid, vpn}))
        return global_map[{vmid, vpn}];
      if (private_map.exists({vmid, asid, vpn}))
        return private_map[{vmid, asid, vpn}];
      return base_pte(vmid, asid, vpn);
    endfunction

    function pte_t fresh(bit [15:0] vmid, bit [15:0] asid, bit [35:0] vpn, bit [13:0] attr, bit glb);
      pte_t pte;
      bit [63:0] h;
      pte.version = next_version;
      next_version++;
      h = key_hash(vmid, asid, vpn, pte.version);
      pte.present = 1'b1;
      pte.glb = glb;
      pte.ppn = h[39:0];
      pte.attr = attr;
      pte.fault_code = 2'd1;
      return pte;
    endfunction

    // software changes
    function void map_private(bit [15:0] vmid, bit [15:0] asid, bit [35:0] vpn, bit [13:0] attr);
      private_map[{vmid, asid, vpn}] = fresh(vmid, asid, vpn, attr, 1'b0);
    endfunction

    function void map_global(bit [15:0] vmid, bit [35:0] vpn, bit [13:0] attr);
      global_map[{vmid, vpn}] = fresh(vmid, 16'hFFFF, vpn, attr, 1'b1);
    endfunction

    function void unmap_global(bit [15:0] vmid, bit [35:0] vpn);
      if (global_map.exists({vmid, vpn}))
        global_map.delete({vmid, vpn});
    endfunction

    function void unmap(bit [15:0] vmid, bit [15:0] asid, bit [35:0] vpn, bit [1:0] fault_code);
      pte_t pte;
      pte = fresh(vmid, asid, vpn, 14'd0, 1'b0);
      pte.present = 1'b0;
      pte.fault_code = fault_code;
      private_map[{vmid, asid, vpn}] = pte;
    endfunction

    // New frame for the mapping that a walk of this key would read now, keeping its attributes.
    function void remap(bit [15:0] vmid, bit [15:0] asid, bit [35:0] vpn);
      pte_t old;
      old = lookup(vmid, asid, vpn);
      if (old.present && old.glb)
        map_global(vmid, vpn, old.attr);
      else if (old.present)
        map_private(vmid, asid, vpn, old.attr);
      else
        map_private(vmid, asid, vpn, ATTR_R | ATTR_W | ATTR_X | ATTR_U);
    endfunction
  endclass

  // WALKS AND INVALIDATIONS
  class walk_record;
    bit [15:0] vmid;
    bit [15:0] asid;
    bit [35:0] vpn;
    bit [1:0]  access;
    bit [2:0]  slice;
    bit [4:0]  index;
    pte_t      pte;
    realtime   t_walk;
    realtime   t_fill;
    bit        filled;
    longint    serial;
  endclass

  class invalidation;
    int        port;
    bit [7:0]  id;
    inv_kind_e kind;
    bit [15:0] vmid;
    bit [15:0] asid;
    bit [35:0] vpn;
    realtime   t_accept;        // earliest time it can have been taken
    realtime   t_accept_late;   // latest, for the AHB-Lite command
    realtime   t_done;
    bit        done;
    realtime   seen_by;         // AHB-Lite command: a poll begun after this must read it done
    longint    serial;

    function string text();
      string what;
      case (kind)
        INV_VA:   what = $sformatf("VA vmid %04h asid %04h vpn %09h", vmid, asid, vpn);
        INV_ASID: what = $sformatf("ASID vmid %04h asid %04h", vmid, asid);
        INV_VMID: what = $sformatf("VMID vmid %04h", vmid);
        default:  what = "all";
      endcase
      return $sformatf("invalidation #%0d port %0d id %02h %s", serial, port, id, what);
    endfunction
  endclass

  // REPLACEMENT
  // Four ways of one set under a tree PLRU, seen only through hits and misses. Which empty
  // way a fill takes and the tree's state at the start are not specified, so the model keeps
  // every placement of the pages and every tree state that agrees with what was seen. Each
  // placement is {page + 1 in ways 3 to 0, 0 for an empty way, tree bits}, and tree bit 0
  // points to ways 2 and 3, bit 1 to way 1 and bit 2 to way 3.
  class replacement_set;
    bit [34:0] placements[$];

    function new();
      for (int tree = 0; tree < 8; tree++)
        placements.push_back(35'(tree));
    endfunction

    static function bit [2:0] touch(bit [2:0] tree, int way);
      if (way >= 2)
        return {way == 2, tree[1], 1'b0};
      return {tree[2], way == 0, 1'b1};
    endfunction

    static function int victim(bit [2:0] tree);
      if (tree[0])
        return tree[2] ? 3 : 2;
      return tree[1] ? 1 : 0;
    endfunction

    // One lookup of page (0 to 254) that hit or missed and was filled; 0 when no placement
    // agrees with it.
    function bit access(int page, bit hit);
      bit        kept[bit [34:0]];
      bit [34:0] next[$];
      foreach (placements[i]) begin
        bit [34:0] now;
        int        found;
        int        empty;
        now = placements[i];
        found = -1;
        empty = 0;
        for (int w = 0; w < 4; w++) begin
          if (now[8 * w + 3 +: 8] == 8'(page + 1))
            found = w;
          if (now[8 * w + 3 +: 8] == 8'd0)
            empty++;
        end
        if (found >= 0) begin
          if (hit)
            next.push_back({now[34:3], touch(now[2:0], found)});
        end else if (!hit) begin
          for (int w = 0; w < 4; w++) begin
            bit [34:0] filled;
            if (empty > 0 ? now[8 * w + 3 +: 8] != 8'd0 : w != victim(now[2:0]))
              continue;
            filled = now;
            filled[8 * w + 3 +: 8] = 8'(page + 1);
            filled[2:0] = touch(now[2:0], w);
            next.push_back(filled);
          end
        end
      end
      placements.delete();
      foreach (next[i])
        if (!kept.exists(next[i])) begin
          kept[next[i]] = 1'b1;
          placements.push_back(next[i]);
        end
      return placements.size() > 0;
    endfunction
  endclass

  // REFERENCE MODEL
  class reference_model;
    page_table   pages;
    int          mmt_entries;
    walk_record  by_page[bit [51:0]][$];   // every walk answered or in flight, by {vmid, vpn}
    walk_record  in_flight[bit [7:0]];     // by {slice, index}
    int          in_flight_per_slice[8];
    int          peak_per_slice[8];
    invalidation order[$];                 // accepted and not yet complete, oldest first
    invalidation history[$];               // since the last block clear
    longint      walk_serial;
    longint      inv_serial;
    int          stray_fills;
    int          walks_by_key[bit [67:0]];

    function new();
      pages = new();
      mmt_entries = 16;
      walk_serial = 0;
      inv_serial = 0;
      stray_fills = 0;
      foreach (in_flight_per_slice[s]) begin
        in_flight_per_slice[s] = 0;
        peak_per_slice[s] = 0;
      end
    endfunction

    // The entries an invalidation clears (interface, Ordering).
    static function bit clears(invalidation inv, walk_record walk);
      case (inv.kind)
        INV_VA:   return walk.vmid == inv.vmid && walk.vpn == inv.vpn && (walk.asid == inv.asid || walk.pte.glb);
        INV_ASID: return walk.vmid == inv.vmid && walk.asid == inv.asid && !walk.pte.glb;
        INV_VMID: return walk.vmid == inv.vmid;
        default:  return 1'b1;
      endcase
    endfunction

    // The walks whose fills the completion must wait for. By VA this includes every
    // ASID, because the page may turn out to be global.
    static function bit holds(invalidation inv, walk_record walk);
      case (inv.kind)
        INV_VA:   return walk.vmid == inv.vmid && walk.vpn == inv.vpn;
        INV_ASID: return walk.vmid == inv.vmid && walk.asid == inv.asid && !walk.pte.glb;
        INV_VMID: return walk.vmid == inv.vmid;
        default:  return 1'b1;
      endcase
    endfunction

    function int walks_of(bit [15:0] vmid, bit [15:0] asid, bit [35:0] vpn);
      if (walks_by_key.exists({vmid, asid, vpn}))
        return walks_by_key[{vmid, asid, vpn}];
      return 0;
    endfunction

    function int in_flight_count();
      return in_flight.size();
    endfunction

    // walk request leaving the block; the PTE is read now
    function string walk_issued(walk_t word, realtime t, output walk_record walk);
      bit [7:0] slot;
      string    msg;
      walk = null;
      if (word.zero != 2'd0)
        return $sformatf("walk request bits 79:78 are %0d, not zero", word.zero);
      if (word.slice != word.vpn[2:0])
        return $sformatf("walk request names slice %0d for VPN %09h", word.slice, word.vpn);
      if (word.index >= mmt_entries)
        return $sformatf("walk request index %0d beyond %0d table entries", word.index, mmt_entries);
      slot = {word.slice, word.index};
      if (in_flight.exists(slot))
        return $sformatf("walk request reuses slice %0d index %0d, still walking VPN %09h", word.slice,
                         word.index, in_flight[slot].vpn);
      foreach (in_flight[s]) begin
        walk_record other;
        other = in_flight[s];
        if (other.vmid == word.vmid && other.asid == word.asid && other.vpn == word.vpn && !released(other))
          return $sformatf("second walk of vmid %04h asid %04h vpn %09h while walk #%0d is in flight",
                           word.vmid, word.asid, word.vpn, other.serial);
      end
      walk = new();
      walk.vmid = word.vmid;
      walk.asid = word.asid;
      walk.vpn = word.vpn;
      walk.access = word.access;
      walk.slice = word.slice;
      walk.index = word.index;
      walk.pte = pages.lookup(word.vmid, word.asid, word.vpn);
      walk.t_walk = t;
      walk.filled = 1'b0;
      walk.serial = walk_serial++;
      in_flight[slot] = walk;
      in_flight_per_slice[word.slice]++;
      if (in_flight_per_slice[word.slice] > peak_per_slice[word.slice])
        peak_per_slice[word.slice] = in_flight_per_slice[word.slice];
      by_page[{word.vmid, word.vpn}].push_back(walk);
      walks_by_key[{word.vmid, word.asid, word.vpn}] = walks_of(word.vmid, word.asid, word.vpn) + 1;
      if (in_flight_per_slice[word.slice] > mmt_entries)
        return $sformatf("slice %0d has %0d walks in flight, more than its %0d table entries", word.slice,
                         in_flight_per_slice[word.slice], mmt_entries);
      return "";
    endfunction

    // A second walk of one key is legal only once an invalidation has marked the first one no-install.
    function bit released(walk_record walk);
      foreach (history[i])
        if (holds(history[i], walk) && (!history[i].done || history[i].t_done > walk.t_walk))
          return 1'b1;
      return 1'b0;
    endfunction

    // fill taken by the block; null when it matches no walk (a stray)
    function walk_record fill_taken(fill_t word, realtime t);
      bit [7:0]   slot;
      walk_record walk;
      slot = {word.slice, word.index};
      if (!in_flight.exists(slot) || in_flight[slot].vpn != word.vpn) begin
        stray_fills++;
        return null;
      end
      walk = in_flight[slot];
      in_flight.delete(slot);
      in_flight_per_slice[word.slice]--;
      walk.filled = 1'b1;
      walk.t_fill = t;
      return walk;
    endfunction

    // Walker abandoned a walk under core reset; forget it.
    function void abandon_all();
      in_flight.delete();
      foreach (in_flight_per_slice[s])
        in_flight_per_slice[s] = 0;
    endfunction

    // A response is legal when some walk of a page that serves this key was filled before
    // it, gives exactly this answer for the request's access type, and was not cleared by
    // a completion seen before the response (completions remove the walks they clear).
    function string lookup_answered(request_t req, realtime t_accept, response_t rsp, realtime t_rsp);
      bit [51:0] page;
      string     seen;
      int        candidates;
      walk_record list[$];
      page = {req.vmid, req.vpn};
      if (rsp.status == ST_INV_DONE)
        return "lookup answered with status 2 (invalidation done)";
      if (rsp.status != ST_TRANSLATION && (rsp.ppn != 0 || rsp.attr != 0))
        return $sformatf("status %0d with non-zero PPN or attributes", rsp.status);
      seen = "";
      candidates = 0;
      if (by_page.exists(page))
        list = by_page[page];
      foreach (list[i]) begin
        walk_record walk;
        response_t  want;
        walk = list[i];
        if (walk.asid != req.asid && !(walk.pte.present && walk.pte.glb))
          continue;
        if (!walk.filled || walk.t_fill >= t_rsp)
          continue;
        want = expected_response(walk.pte, req.access, req.id);
        if (want == rsp)
          return "";
        candidates++;
        if (candidates <= 4)
          seen = {seen, $sformatf("\n    walk #%0d asid %04h at %0.3f filled %0.3f: %s -> %s", walk.serial,
                                  walk.asid, walk.t_walk, walk.t_fill, pte_text(walk.pte), response_text(want))};
      end
      if (candidates == 0)
        seen = " with no filled walk of this page";
      return $sformatf("no legal translation: %s got %s (accepted %0.3f)%s", request_text(req), response_text(rsp),
                       t_accept, seen);
    endfunction

    // INVALIDATION ORDER
    function invalidation accepted(int port, request_t req, realtime t);
      invalidation inv;
      inv = new();
      inv.port = port;
      inv.id = req.id;
      case (req.opcode)
        OP_INV_VA:   inv.kind = INV_VA;
        OP_INV_ASID: inv.kind = INV_ASID;
        default:     inv.kind = INV_VMID;
      endcase
      inv.vmid = req.vmid;
      inv.asid = req.asid;
      inv.vpn = req.vpn;
      inv.t_accept = t;
      inv.t_accept_late = t;
      inv.done = 1'b0;
      inv.seen_by = 1.0e18;
      inv.serial = inv_serial++;
      order.push_back(inv);
      history.push_back(inv);
      return inv;
    endfunction

    // The AHB-Lite command is taken somewhere inside its write transfer.
    function invalidation command_written(realtime t_early, realtime t_late);
      invalidation inv;
      inv = new();
      inv.port = PORT_AHB;
      inv.id = 8'd0;
      inv.kind = INV_ALL;
      inv.t_accept = t_early;
      inv.t_accept_late = t_late;
      inv.done = 1'b0;
      inv.seen_by = 1.0e18;
      inv.serial = inv_serial++;
      order.push_back(inv);
      history.push_back(inv);
      return inv;
    endfunction

    function int find_port_inv(int port, bit [7:0] id);
      foreach (order[i])
        if (order[i].port == port && order[i].id == id)
          return i;
      return -1;
    endfunction

    function longint serial_of(int port, bit [7:0] id);
      int i;
      i = find_port_inv(port, id);
      return i < 0 ? -1 : order[i].serial;
    endfunction

    // completion seen at a port
    function string port_completion(int port, bit [7:0] id, realtime t);
      int          i;
      invalidation inv;
      i = find_port_inv(port, id);
      if (i < 0)
        return $sformatf("completion on port %0d for id %02h, which has no invalidation pending", port, id);
      inv = order[i];
      for (int j = 0; j < i; j++) begin
        if (order[j].port != PORT_AHB)
          return $sformatf("%s completed before the older %s", inv.text(), order[j].text());
        if (order[j].t_accept_late < inv.t_accept && order[j].seen_by > t)
          order[j].seen_by = t;
      end
      foreach (history[j])
        if (history[j].port == PORT_AHB && history[j].done && history[j].t_done < t &&
            history[j].t_accept > inv.t_accept)
          return $sformatf("%s completed after the younger %s", inv.text(), history[j].text());
      return complete(i, t);
    endfunction

    // Poll of STATUS bit 1 for the AHB-Lite command; the core side sampled it inside [t_start, t_end].
    function string command_polled(realtime t_start, realtime t_end, bit done_bit);
      int i;
      i = -1;
      foreach (order[j])
        if (order[j].port == PORT_AHB && i < 0)
          i = j;
      if (i < 0)
        return "";
      if (!done_bit) begin
        if (t_start > order[i].seen_by)
          return $sformatf("%s not yet complete although a younger invalidation completed at %0.3f",
                           order[i].text(), order[i].seen_by);
        return "";
      end
      foreach (history[j])
        if (history[j].port != PORT_AHB && (!history[j].done || history[j].t_done > t_end) &&
            history[j].t_accept < order[i].t_accept)
          return $sformatf("%s complete before the older %s", order[i].text(), history[j].text());
      return complete(i, t_end);
    endfunction

    // Check what the completion must have waited for, then drop every walk it clears.
    function string complete(int i, realtime t);
      invalidation inv;
      string       msg;
      bit [51:0]   pages_to_visit[$];
      inv = order[i];
      order.delete(i);
      inv.done = 1'b1;
      inv.t_done = t;
      msg = "";
      if (inv.kind == INV_VA) begin
        if (by_page.exists({inv.vmid, inv.vpn}))
          pages_to_visit.push_back({inv.vmid, inv.vpn});
      end else
        foreach (by_page[page])
          if (inv.kind == INV_ALL || page[51:36] == inv.vmid)
            pages_to_visit.push_back(page);
      foreach (pages_to_visit[p]) begin
        walk_record list[$];
        walk_record keep[$];
        list = by_page[pages_to_visit[p]];
        foreach (list[k]) begin
          walk_record walk;
          walk = list[k];
          if (walk.t_walk < inv.t_accept) begin
            if (holds(inv, walk) && (!walk.filled || walk.t_fill >= t) && msg == "")
              msg = $sformatf("%s completed at %0.3f before the fill of walk #%0d (vmid %04h asid %04h vpn %09h, walked at %0.3f)",
                              inv.text(), t, walk.serial, walk.vmid, walk.asid, walk.vpn, walk.t_walk);
            if (clears(inv, walk) && walk.filled)
              continue;
          end
          keep.push_back(walk);
        end
        by_page[pages_to_visit[p]] = keep;
      end
      return msg;
    endfunction

    // Core reset: walks abandoned, invalidations lost, every entry gone.
    function void block_reset();
      by_page.delete();
      stray_fills = 0;
      abandon_all();
      order.delete();
      history.delete();
    endfunction

    // End of BIST: the tags are initialized again.
    function void tags_cleared();
      by_page.delete();
      history.delete();
      foreach (order[i])
        history.push_back(order[i]);
    endfunction
  endclass

endpackage
