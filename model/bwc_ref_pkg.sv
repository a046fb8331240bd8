// ============================================================================
// bwc_ref_pkg.sv
// Reference model of the beam-weight cache
// ============================================================================

package bwc_ref_pkg;

    // ========================================================================
    // Sizes and timing
    // ========================================================================

    localparam int SETS            = 32;
    localparam int WAYS            = 4;
    localparam int HANDLES         = 2048;
    localparam int FILL_SLOTS      = 16;
    localparam int BUFFER_ENTRIES  = 2;
    localparam int REUSE_DISTANCE  = 80;
    localparam int HIT_LATENCY     = 6;

    // A delivery compares two edges after its request, a probe at least three
    // after its acceptance and later behind a backlog or a stall. The bench
    // keeps requests of one handle or line this far from the model's probe
    // time, or takes either outcome.
    localparam int PROBE_MARGIN    = 24;

    // Cycles from the last beat of a burst until its line is certainly in the
    // fill buffer, when a buffer entry is free. The specification bounds the
    // fill rate, not this latency, so the value is generous.
    localparam int BUFFER_MARGIN   = 32;

    localparam longint NEVER       = 64'h0100_0000_0000_0000;

    // ========================================================================
    // Resets
    // ========================================================================

    // With a the first edge of a domain's clock that samples its reset low
    // and b the first that samples it high, the core domain is reset at edges
    // a+3 to b+2 and the AXI4-Lite domain at a+2 to b+1, each in its own
    // clock. The tag copies are then cleared one set an edge, at b+3 to b+34.
    localparam int CORE_RESET_DELAY = 3;
    localparam int LITE_RESET_DELAY = 2;
    localparam int TAG_CLEAR        = 32;

    // ========================================================================
    // Hash
    // ========================================================================

    function automatic logic [4:0] set_of(input logic [14:0] beam);
        return beam[4:0] ^ beam[9:5] ^ beam[14:10];
    endfunction

    function automatic logic [9:0] tag_of(input logic [14:0] beam);
        return beam[14:5];
    endfunction

    function automatic logic [14:0] beam_of(input logic [4:0] set, input logic [9:0] tag);
        return {tag, set ^ tag[4:0] ^ tag[9:5]};
    endfunction

    // ========================================================================
    // Records and weights
    // ========================================================================

    function automatic logic [63:0] mix64(input logic [63:0] value);
        logic [63:0] z;
        z = value + 64'h9e37_79b9_7f4a_7c15;
        z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
        z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
        return z ^ (z >> 31);
    endfunction

    // External memory content, a function of the record address only
    function automatic logic [1535:0] record_at(input logic [39:0] address);
        logic [1535:0] record;
        for (int word = 0; word < 24; word++) begin
            record[64*word +: 64] = mix64({24'd0, address} ^ (64'(word) << 48));
        end
        return record;
    endfunction

    function automatic logic [15:0] expand_weight(input logic [8:0] mantissa, input logic [3:0] exponent);
        logic signed [31:0] value;
        value = $signed({{23{mantissa[8]}}, mantissa}) <<< exponent;
        if (value > 32767) begin
            return 16'h7fff;
        end
        if (value < -32768) begin
            return 16'h8000;
        end
        return value[15:0];
    endfunction

    function automatic logic [2047:0] expand_record(input logic [1535:0] record);
        logic [2047:0] line;
        logic [3:0]    exponent;
        for (int antenna = 0; antenna < 64; antenna++) begin
            exponent = record[4*(antenna/16) +: 4];
            line[32*antenna +: 16]      = expand_weight(record[16+18*antenna +: 9], exponent);
            line[32*antenna + 16 +: 16] = expand_weight(record[16+18*antenna+9 +: 9], exponent);
        end
        return line;
    endfunction

    // ========================================================================
    // Descriptors and requests
    // ========================================================================

    function automatic logic [63:0] descriptor(input logic [14:0] beam, input logic [10:0] handle,
                                               input logic [63:0] noise);
        logic [63:0] word;
        word        = noise;
        word[14:0]  = beam;
        word[63:53] = handle;
        return word;
    endfunction

    function automatic logic [31:0] request(input logic [14:0] beam, input logic [10:0] handle);
        return {6'd0, handle, beam};
    endfunction

    // ========================================================================
    // Stimulus random numbers
    // ========================================================================

    class bwc_random;
        logic [63:0] state;

        function new(input logic [63:0] seed);
            state = seed;
        endfunction

        function logic [63:0] next();
            state = state + 64'h9e37_79b9_7f4a_7c15;
            return mix64(state);
        endfunction

        function int below(input int limit);
            return int'(next() % 64'(limit));
        endfunction
    endclass

    // ========================================================================
    // Cache, section table and counters
    // ========================================================================

    typedef enum int {
        OUTCOME_HIT,
        OUTCOME_LATE,
        OUTCOME_EITHER,
        OUTCOME_NONE
    } outcome_e;

    typedef enum int {
        PROBE_HIT,
        PROBE_FILL,
        PROBE_RETRY,
        PROBE_DROP,
        PROBE_FAULT,
        PROBE_STALL
    } probe_e;

    typedef enum int {
        LINE_FILLING,
        LINE_ARRIVED,
        LINE_READY,
        LINE_INVALID
    } line_e;

    typedef enum int {
        SECTION_IDLE,
        SECTION_PINNED,
        SECTION_EARLY
    } section_e;

    class bwc_ref_model;

        // Lines, by set and slot; a slot is not a way, only the beams matter
        bit          line_valid   [SETS][WAYS];
        logic [14:0] line_beam    [SETS][WAYS];
        line_e       line_state   [SETS][WAYS];
        int          line_pins    [SETS][WAYS];
        longint      line_used    [SETS][WAYS];
        longint      line_certain [SETS][WAYS];
        logic [39:0] line_address [SETS][WAYS];
        longint      line_errored [SETS][WAYS];

        // Sections
        section_e    section          [HANDLES];
        logic [14:0] section_beam     [HANDLES];
        bit          section_open     [HANDLES];
        longint      section_probed   [HANDLES];
        longint      accept_mark      [HANDLES];
        longint      request_mark     [HANDLES];
        longint      descriptors;
        int          next_handle;

        // Window of descriptors not yet probed, and fills not yet seen on AR
        logic [63:0] window [$];
        logic [14:0] fills  [$];
        int          fills_outstanding;
        int          credits;
        logic [14:0] optional_fills [$];
        bit          refill_allowed [logic [14:0]];
        longint      evicted [logic [14:0]];

        // Last victim choice in each set, to find an unpin that the probe may
        // still see in the design although the model probed first
        longint      chosen_at   [SETS];
        longint      chosen_used [SETS];

        // Configuration and counters
        bit          enabled;
        logic [39:0] base;
        longint      now;
        longint      stamp;
        int unsigned hits;
        int unsigned misses;
        int unsigned lates;
        int unsigned errors;
        int unsigned protocols;

        // Scenario faults found by the model itself
        string       complaints [$];

        function new();
            descriptors = 0;
            next_handle = 0;
            reset();
        endfunction

        // Core reset; the parser starts its handles afresh with it
        function void reset();
            for (int set = 0; set < SETS; set++) begin
                for (int slot = 0; slot < WAYS; slot++) begin
                    line_valid[set][slot]   = 0;
                    line_beam[set][slot]    = 0;
                    line_state[set][slot]   = LINE_INVALID;
                    line_pins[set][slot]    = 0;
                    line_used[set][slot]    = 0;
                    line_certain[set][slot] = NEVER;
                    line_address[set][slot] = 0;
                    line_errored[set][slot] = -NEVER;
                end
            end
            for (int handle = 0; handle < HANDLES; handle++) begin
                section[handle]        = SECTION_IDLE;
                section_beam[handle]   = 0;
                section_open[handle]   = 0;
                section_probed[handle] = -NEVER;
                accept_mark[handle]    = descriptors - REUSE_DISTANCE;
                request_mark[handle]   = descriptors - REUSE_DISTANCE;
            end
            window.delete();
            fills.delete();
            optional_fills.delete();
            refill_allowed.delete();
            evicted.delete();
            for (int set = 0; set < SETS; set++) begin
                chosen_at[set]   = -NEVER;
                chosen_used[set] = 0;
            end
            fills_outstanding = 0;
            credits           = BUFFER_ENTRIES;
            enabled           = 0;
            base              = 0;
            stamp             = 0;
            hits              = 0;
            misses            = 0;
            lates             = 0;
            errors            = 0;
            protocols         = 0;
        endfunction

        function void complain(input string text);
            complaints.push_back($sformatf("cycle %0d: %s", now, text));
        endfunction

        // --------------------------------------------------------------------
        // Handles
        // --------------------------------------------------------------------

        function bit handle_free(input int handle);
            longint mark;
            mark = (accept_mark[handle] > request_mark[handle]) ? accept_mark[handle] : request_mark[handle];
            return !section_open[handle] && descriptors >= mark + REUSE_DISTANCE;
        endfunction

        // Next handle that the parser rules allow, round robin
        function int take_handle();
            for (int step = 0; step < HANDLES; step++) begin
                int handle;
                handle = (next_handle + step) % HANDLES;
                if (handle_free(handle)) begin
                    next_handle         = (handle + 1) % HANDLES;
                    section_open[handle] = 1;
                    return handle;
                end
            end
            complain("no handle is free under the reuse rule");
            return 0;
        endfunction

        // Reserve a particular handle, checking the reuse rule
        function void claim_handle(input int handle);
            if (!handle_free(handle)) begin
                complain($sformatf("handle %0d claimed against the reuse rule", handle));
            end
            section_open[handle] = 1;
        endfunction

        // --------------------------------------------------------------------
        // Lookup and victim choice
        // --------------------------------------------------------------------

        function int find(input logic [14:0] beam);
            int set;
            set = set_of(beam);
            for (int slot = 0; slot < WAYS; slot++) begin
                if (line_valid[set][slot] && line_beam[set][slot] == beam) begin
                    return slot;
                end
            end
            return -1;
        endfunction

        // A line in the arrived state may still be buffered, which is not a
        // victim, so it counts only when the flag says so
        function int victim(input int set, input bit arrived);
            int     chosen;
            longint oldest;
            for (int slot = 0; slot < WAYS; slot++) begin
                if (!line_valid[set][slot]) begin
                    return slot;
                end
            end
            chosen = -1;
            oldest = NEVER;
            for (int slot = 0; slot < WAYS; slot++) begin
                bit eligible;
                eligible = line_pins[set][slot] == 0 &&
                           (line_state[set][slot] == LINE_READY || line_state[set][slot] == LINE_INVALID ||
                            (arrived && line_state[set][slot] == LINE_ARRIVED));
                if (eligible && line_used[set][slot] < oldest) begin
                    oldest = line_used[set][slot];
                    chosen = slot;
                end
            end
            return chosen;
        endfunction

        function void allocate(input int set, input int slot, input logic [14:0] beam);
            if (line_valid[set][slot] && line_beam[set][slot] != beam) begin
                evicted[line_beam[set][slot]] = now;
            end
            line_valid[set][slot]   = 1;
            line_beam[set][slot]    = beam;
            line_state[set][slot]   = LINE_FILLING;
            line_certain[set][slot] = NEVER;
            misses++;
            fills.push_back(beam);
            fills_outstanding++;
        endfunction

        // --------------------------------------------------------------------
        // Probe
        // --------------------------------------------------------------------

        function probe_e probe(input logic [63:0] word);
            logic [14:0] beam;
            int          handle;
            int          set;
            int          slot;
            beam   = word[14:0];
            handle = word[63:53];
            set    = set_of(beam);

            case (section[handle])
                SECTION_EARLY: begin
                    section[handle]      = SECTION_IDLE;
                    section_open[handle] = 0;
                    return PROBE_DROP;
                end
                SECTION_PINNED: begin
                    protocols++;
                    return PROBE_FAULT;
                end
                default: ;
            endcase

            // The fill path reports an error some cycles after the last beat,
            // so a probe soon after it may still hit the filling line, or
            // refill it; the first is modelled and the refill allowed
            slot = find(beam);
            if (slot >= 0 && (line_state[set][slot] != LINE_INVALID || now - line_errored[set][slot] < BUFFER_MARGIN)) begin
                if (line_state[set][slot] == LINE_INVALID || line_state[set][slot] == LINE_FILLING) begin
                    refill_allowed[beam] = 1;
                end
                line_pins[set][slot]++;
                line_used[set][slot] = ++stamp;
                pin(handle, beam);
                return PROBE_HIT;
            end

            if (slot >= 0) begin
                if (fills_outstanding >= FILL_SLOTS) begin
                    return PROBE_STALL;
                end
                line_state[set][slot]   = LINE_FILLING;
                line_certain[set][slot] = NEVER;
                line_pins[set][slot]++;
                line_used[set][slot] = ++stamp;
                misses++;
                fills.push_back(beam);
                fills_outstanding++;
                pin(handle, beam);
                return PROBE_FILL;
            end

            // A buffered line is no victim, so a choice that an arrived line
            // changes is open
            slot = victim(set, 0);
            if (victim(set, 1) != slot) begin
                complain($sformatf("victim for beam %0d depends on whether a line is written yet", beam));
            end
            if (slot < 0) begin
                return PROBE_RETRY;
            end
            if (fills_outstanding >= FILL_SLOTS) begin
                return PROBE_STALL;
            end
            chosen_at[set]   = line_valid[set][slot] ? now : -NEVER;
            chosen_used[set] = line_used[set][slot];
            allocate(set, slot, beam);
            line_pins[set][slot] = 1;
            line_used[set][slot] = ++stamp;
            pin(handle, beam);
            return PROBE_FILL;
        endfunction

        function void pin(input int handle, input logic [14:0] beam);
            section[handle]        = SECTION_PINNED;
            section_beam[handle]   = beam;
            section_probed[handle] = now;
        endfunction

        // Probe the window in order until it stalls or holds only descriptors
        // that found no victim since the last change
        function void advance();
            int waiting;
            waiting = 0;
            while (window.size() > 0 && waiting < window.size()) begin
                logic [63:0] word;
                probe_e      result;
                word   = window[0];
                result = probe(word);
                if (result == PROBE_STALL) begin
                    break;
                end
                void'(window.pop_front());
                if (result == PROBE_RETRY) begin
                    window.push_back(word);
                    waiting++;
                end else begin
                    waiting = 0;
                end
            end
        endfunction

        function void accept(input logic [63:0] word);
            int handle;
            handle = word[63:53];
            descriptors++;
            accept_mark[handle]  = descriptors;
            section_open[handle] = 1;
            window.push_back(word);
            advance();
        endfunction

        // --------------------------------------------------------------------
        // Delivery
        // --------------------------------------------------------------------

        function outcome_e deliver(input logic [14:0] beam, input int handle, input bit consecutive);
            int       set;
            int       slot;
            outcome_e outcome;
            set  = set_of(beam);
            slot = find(beam);

            if (!enabled) begin
                return consecutive ? OUTCOME_NONE : OUTCOME_LATE;
            end

            if (slot < 0) begin
                outcome = (evicted.exists(beam) && now - evicted[beam] < PROBE_MARGIN) ? OUTCOME_EITHER : OUTCOME_LATE;
            end else begin
                case (line_state[set][slot])
                    LINE_READY:   outcome = OUTCOME_HIT;
                    LINE_ARRIVED: outcome = (now >= line_certain[set][slot]) ? OUTCOME_HIT : OUTCOME_EITHER;
                    default:      outcome = OUTCOME_LATE;
                endcase
            end

            case (section[handle])
                SECTION_PINNED: begin
                    if (section_beam[handle] != beam || slot < 0) begin
                        complain($sformatf("request of handle %0d names beam %0d, pinned beam %0d",
                                           handle, beam, section_beam[handle]));
                    end else begin
                        if (now - section_probed[handle] < PROBE_MARGIN) begin
                            complain($sformatf("request of handle %0d too close to its probe", handle));
                        end
                        line_pins[set][slot]--;
                        if (line_pins[set][slot] == 0 && now - chosen_at[set] < PROBE_MARGIN &&
                            line_used[set][slot] < chosen_used[set]) begin
                            complain($sformatf("unpin of beam %0d may come before the victim choice in set %0d",
                                               beam, set));
                        end
                    end
                    section[handle]      = SECTION_IDLE;
                    section_open[handle] = 0;
                end
                SECTION_IDLE: begin
                    section[handle] = SECTION_EARLY;
                end
                default: begin
                    protocols++;
                end
            endcase
            request_mark[handle] = descriptors;

            if (consecutive) begin
                protocols++;
                outcome = OUTCOME_NONE;
            end
            advance();
            return outcome;
        endfunction

        // A request of a pinned handle that names another cached beam, a
        // breach of the parser rules. The named line loses a pin only if it
        // has one, the handle returns to idle, and the pin on the handle's own
        // beam is never released.
        function outcome_e deliver_other(input logic [14:0] beam, input int handle);
            int       set;
            int       slot;
            outcome_e outcome;
            set  = set_of(beam);
            slot = find(beam);
            if (!enabled || slot < 0 || section[handle] != SECTION_PINNED || section_beam[handle] == beam) begin
                complain($sformatf("request of handle %0d for beam %0d needs a pinned handle of another cached beam",
                                   handle, beam));
                return OUTCOME_EITHER;
            end
            case (line_state[set][slot])
                LINE_READY:   outcome = OUTCOME_HIT;
                LINE_ARRIVED: outcome = (now >= line_certain[set][slot]) ? OUTCOME_HIT : OUTCOME_EITHER;
                default:      outcome = OUTCOME_LATE;
            endcase
            if (line_pins[set][slot] > 0) begin
                line_pins[set][slot]--;
            end
            section[handle]      = SECTION_IDLE;
            section_open[handle] = 0;
            request_mark[handle] = descriptors;
            advance();
            return outcome;
        endfunction

        // A descriptor and a request of one handle close together: either the
        // probe acts first and the delivery unpins, or the request is early and
        // the probe drops. Both leave the handle idle and no pin. The probe may
        // fetch the beam, so its fill is optional.
        function outcome_e collide(input logic [63:0] word);
            logic [14:0] beam;
            int          handle;
            int          set;
            int          slot;
            outcome_e    outcome;
            beam   = word[14:0];
            handle = word[63:53];
            set    = set_of(beam);
            slot   = find(beam);
            descriptors++;
            accept_mark[handle]  = descriptors;
            request_mark[handle] = descriptors;
            if (section[handle] != SECTION_IDLE || window.size() != 0 || fills.size() != 0) begin
                complain("collision case needs an idle handle and an empty window");
            end
            if (slot >= 0 && line_state[set][slot] == LINE_READY) begin
                outcome = OUTCOME_HIT;
            end else if (slot < 0) begin
                outcome = OUTCOME_LATE;
                optional_fills.push_back(beam);
            end else begin
                outcome = OUTCOME_EITHER;
                complain("collision case needs a ready or absent line");
            end
            section_open[handle] = 0;
            return outcome;
        endfunction

        // A descriptor and a second request of a handle delivered early,
        // close together. The probe drops the descriptor in either order. The
        // request is a fault only when it compares before the probe, which the
        // caller knows. The handle is left open and not used again.
        function outcome_e collide_early(input logic [63:0] word, input bit fault);
            logic [14:0] beam;
            int          handle;
            int          set;
            int          slot;
            beam   = word[14:0];
            handle = word[63:53];
            set    = set_of(beam);
            slot   = find(beam);
            descriptors++;
            accept_mark[handle]  = descriptors;
            request_mark[handle] = descriptors;
            if (section[handle] != SECTION_EARLY || window.size() != 0 || fills.size() != 0) begin
                complain("early collision case needs an early handle and an empty window");
            end
            if (slot < 0 || line_state[set][slot] != LINE_READY) begin
                complain("early collision case needs a ready line");
                return OUTCOME_EITHER;
            end
            if (fault) begin
                protocols++;
            end
            return OUTCOME_HIT;
        endfunction

        // --------------------------------------------------------------------
        // AXI4 read channel
        // --------------------------------------------------------------------

        // Check a burst address against the expected fill; returns a message
        // when it is wrong
        function string address_seen(input logic [39:0] address, input logic [39:0] burst_base);
            logic [39:0] offset;
            logic [14:0] beam;
            int          set;
            int          slot;
            offset = address - burst_base;
            beam   = offset[22:8];
            if (offset[7:0] != 0 || offset[39:23] != 0) begin
                return $sformatf("AR address %h is not a record of base %h", address, burst_base);
            end
            if (fills.size() > 0 && fills[0] == beam) begin
                void'(fills.pop_front());
            end else if (fills.size() == 0 && optional_fills.size() > 0 && optional_fills[0] == beam) begin
                void'(optional_fills.pop_front());
                set  = set_of(beam);
                slot = victim(set, 0);
                if (slot < 0) begin
                    return $sformatf("AR for beam %0d of a collision case, with no victim in the model", beam);
                end
                allocate(set, slot, beam);
                void'(fills.pop_back());
                line_pins[set][slot] = 0;
                line_used[set][slot] = ++stamp;
            end else if (fills.size() == 0 && refill_allowed.exists(beam) && find(beam) >= 0 &&
                         line_state[set_of(beam)][find(beam)] == LINE_INVALID) begin
                set  = set_of(beam);
                slot = find(beam);
                line_state[set][slot] = LINE_FILLING;
                misses++;
                fills_outstanding++;
                refill_allowed.delete(beam);
            end else if (fills.size() == 0) begin
                return $sformatf("AR for beam %0d, none expected", beam);
            end else begin
                return $sformatf("AR for beam %0d, expected beam %0d", beam, fills[0]);
            end
            slot = find(beam);
            if (slot < 0) begin
                return $sformatf("AR for beam %0d, which the model holds in no line", beam);
            end
            line_address[set_of(beam)][slot] = address;
            return "";
        endfunction

        // Last beat of a burst accepted
        function string burst_done(input logic [14:0] beam, input bit error);
            int set;
            int slot;
            set  = set_of(beam);
            slot = find(beam);
            if (slot < 0 || line_state[set][slot] != LINE_FILLING) begin
                return $sformatf("burst of beam %0d ended, but its line is not filling", beam);
            end
            fills_outstanding--;
            if (credits > 0) begin
                credits--;
                line_certain[set][slot] = error ? NEVER : now + BUFFER_MARGIN;
            end else begin
                line_certain[set][slot] = NEVER;
            end
            if (error) begin
                line_state[set][slot]   = LINE_INVALID;
                line_errored[set][slot] = now;
                errors++;
            end else begin
                line_state[set][slot] = LINE_ARRIVED;
            end
            advance();
            return "";
        endfunction

        // Every burst has ended and no request has read the SRAMs for long
        // enough that every line is written
        function void settle();
            for (int set = 0; set < SETS; set++) begin
                for (int slot = 0; slot < WAYS; slot++) begin
                    if (line_valid[set][slot] && line_state[set][slot] == LINE_ARRIVED) begin
                        line_state[set][slot] = LINE_READY;
                    end
                end
            end
            credits = BUFFER_ENTRIES;
            optional_fills.delete();
            refill_allowed.delete();
            advance();
        endfunction

        // --------------------------------------------------------------------
        // Queries
        // --------------------------------------------------------------------

        function logic [39:0] address_of(input logic [14:0] beam);
            int slot;
            slot = find(beam);
            if (slot < 0) begin
                return base + {beam, 8'd0};
            end
            return line_address[set_of(beam)][slot];
        endfunction

    endclass

endpackage
