const
  IDS : 3;
  JUNK : IDS;
  TORN : IDS + 1;

  -- clk edges between two reg_clk edges, 1.111 ns against 4.0 ns
  CLK_EDGES_MIN : 3;
  CLK_EDGES_MAX : 4;

  -- reg_clk edges from reg_req, or from the later reset release, to reg_ack
  WAIT_BOUND : 14;

  -- shortest reset of each domain, in edges of its own clock
  CORE_RESET_EDGES : 4;
  REG_RESET_EDGES : 4;

  -- clk edges that the recovery counter runs after the core reset before
  -- core_ready may rise, which it then does once xreq is seen low
  RECOVERY : 15;

type
  id_t : 0 .. IDS - 1;
  word_t : 0 .. IDS + 1;
  status_t : enum { FREE, OPEN, ORPHANED, DONE };

  sync_t : record
    first : boolean;
    second : boolean;
    fresh : boolean;
  end;

var
  -- reg_clk side
  reg_rst : boolean;
  reg_rst_ticks : 0 .. REG_RESET_EDGES;
  reg_ack : boolean;
  reg_rdata : word_t;
  xreq : boolean;
  held : boolean;
  xword : word_t;
  xword_fresh : boolean;
  xack_sync : sync_t;
  ready_sync : sync_t;

  -- requester at the pins
  pin_req : boolean;
  pin_word : id_t;
  pin_wait_low : boolean;

  -- clk side
  rst : boolean;
  rst_ticks : 0 .. CORE_RESET_EDGES + 1;
  core_ready : boolean;
  recovery : 0 .. RECOVERY;
  busy : boolean;
  done : boolean;
  acc_word : word_t;
  xack : boolean;
  resp : word_t;
  resp_fresh : boolean;
  xreq_sync : sync_t;

  -- clock interleaving
  clk_run : 0 .. CLK_EDGES_MAX;

  -- observers
  status : array [id_t] of status_t;
  taken : array [id_t] of boolean;
  answered : array [id_t] of boolean;
  waited : 0 .. WAIT_BOUND;

-- a level that changed since the last edge of the receiving clock may be
-- caught late by the first flop, which models metastability resolving to
-- the old value
procedure sync_step(var s : sync_t; source : boolean; late : boolean);
begin
  s.second := s.first;
  if !(s.fresh & late) then
    s.first := source;
  end;
  s.fresh := false;
end;

function in_flight(w : id_t) : boolean;
begin
  return ((xreq | held) & xword = w) | (busy & acc_word = w) | (xack & resp = w);
end;

ruleset
  p_xreq : boolean; p_held : boolean; p_reg_ack : boolean;
  p_ready : boolean; p_busy : boolean; p_done : boolean; p_xack : boolean;
  p_xreq_first : boolean; p_xreq_second : boolean;
  p_ack_first : boolean; p_ack_second : boolean;
  p_ready_first : boolean; p_ready_second : boolean
do
  startstate "power-up with both resets asserted"
  begin
    reg_rst := true;
    reg_rst_ticks := 0;
    reg_ack := p_reg_ack;
    reg_rdata := JUNK;
    xreq := p_xreq;
    held := p_held;
    xword := JUNK;
    xword_fresh := true;
    xack_sync.first := p_ack_first;
    xack_sync.second := p_ack_second;
    xack_sync.fresh := false;
    ready_sync.first := p_ready_first;
    ready_sync.second := p_ready_second;
    ready_sync.fresh := false;

    pin_req := false;
    undefine pin_word;
    pin_wait_low := false;

    rst := true;
    rst_ticks := 0;
    core_ready := p_ready;
    recovery := 0;
    busy := p_busy;
    done := p_done;
    acc_word := JUNK;
    xack := p_xack;
    resp := JUNK;
    resp_fresh := true;
    xreq_sync.first := p_xreq_first;
    xreq_sync.second := p_xreq_second;
    xreq_sync.fresh := false;

    clk_run := 0;

    for i : id_t do
      status[i] := FREE;
      taken[i] := false;
      answered[i] := false;
    end;
    waited := 0;
  end;
end;

-- resets
rule "core reset asserted"
  !rst
==>
begin
  rst := true;
  rst_ticks := 0;
  waited := 0;
end;

rule "core reset released"
  rst & rst_ticks >= CORE_RESET_EDGES
==>
begin
  cover "shortest core reset while a request waits" rst_ticks = CORE_RESET_EDGES & xreq & !xack;
  rst := false;
end;

rule "register port reset asserted"
  !reg_rst
==>
begin
  reg_rst := true;
  reg_rst_ticks := 0;
  waited := 0;

  -- the requester shares the register port reset
  if pin_req | pin_wait_low then
    if status[pin_word] = OPEN then
      status[pin_word] := ORPHANED;
    end;
  end;
  pin_req := false;
  pin_wait_low := false;
  undefine pin_word;
end;

rule "register port reset released"
  reg_rst & reg_rst_ticks = REG_RESET_EDGES
==>
begin
  reg_rst := false;
end;

-- requester
rule "requester raises reg_req"
  !reg_rst & !pin_req & !pin_wait_low & !reg_ack
==>
var
  found : boolean;
begin
  -- a new word differs from every word still crossing
  found := false;
  for i : id_t do
    if !found & !in_flight(i) then
      found := true;
      pin_word := i;
    end;
  end;
  assert found "no free request word";
  pin_req := true;
  status[pin_word] := OPEN;
  taken[pin_word] := false;
  answered[pin_word] := false;
end;

rule "requester sees reg_ack and drops reg_req"
  pin_req & reg_ack
==>
begin
  pin_req := false;
  pin_wait_low := true;
end;

rule "requester sees reg_ack low"
  pin_wait_low & !reg_ack
==>
begin
  pin_wait_low := false;
  undefine pin_word;
end;

-- clk edge
ruleset late : boolean do
  rule "clk edge"
    clk_run < CLK_EDGES_MAX & (late -> xreq_sync.fresh)
  ==>
  var
    req_seen : boolean;
    word : word_t;
    ready_next : boolean;
    xack_before : boolean;
    ready_before : boolean;
  begin
    xack_before := xack;
    ready_before := core_ready;
    req_seen := xreq_sync.second;
    sync_step(xreq_sync, xreq, late);
    if xword_fresh then
      word := TORN;
    else
      word := xword;
    end;
    xword_fresh := false;

    if rst then
      busy := false;
      done := false;
      acc_word := JUNK;
      core_ready := false;
      recovery := 0;
      if xack & !req_seen then
        xack := false;
        resp := JUNK;
        resp_fresh := true;
      end;
      for i : id_t do
        taken[i] := false;
      end;
      if rst_ticks <= CORE_RESET_EDGES then
        rst_ticks := rst_ticks + 1;
      end;
    else
      ready_next := core_ready | (recovery = RECOVERY & !req_seen);

      -- busy with done low is acc_valid, busy with done high is acc_done
      if busy & !req_seen then
        error "request withdrawn after the core took it";
      end;
      if busy & done then
        busy := false;
        done := false;
        xack := true;
        resp := acc_word;
        resp_fresh := true;
        answered[acc_word] := true;
        acc_word := JUNK;
      elsif busy then
        done := true;
      elsif xack then
        if !req_seen then
          xack := false;
          resp := JUNK;
          resp_fresh := true;
        end;
      elsif core_ready & req_seen then
        if word = TORN then
          error "core took a torn request word";
        end;
        if word = JUNK then
          error "core took a word that was never requested";
        end;
        if status[word] != OPEN & status[word] != ORPHANED then
          error "core took a request that is not open";
        end;
        if taken[word] then
          error "core took one request twice without a core reset between";
        end;
        taken[word] := true;
        busy := true;
        acc_word := word;
      end;

      core_ready := ready_next;
      if recovery < RECOVERY then
        recovery := recovery + 1;
      end;
    end;

    if xack != xack_before then
      xack_sync.fresh := true;
    end;
    if core_ready != ready_before then
      ready_sync.fresh := true;
    end;
    clk_run := clk_run + 1;
  end;
end;

-- reg_clk edge
ruleset late_ack : boolean; late_ready : boolean do
  rule "reg_clk edge"
    clk_run >= CLK_EDGES_MIN & (late_ack -> xack_sync.fresh) & (late_ready -> ready_sync.fresh)
  ==>
  var
    ack_seen : boolean;
    ready_seen : boolean;
    cut_off : boolean;
    take : boolean;
    resend : boolean;
    word : word_t;
    xreq_before : boolean;
  begin
    xreq_before := xreq;
    ack_seen := xreq & xack_sync.second;
    ready_seen := ready_sync.second;
    cut_off := xreq & !xack_sync.second & !ready_seen;
    take := !reg_rst & !xreq & !held & pin_req & !reg_ack & !xack_sync.second & ready_seen;
    resend := !reg_rst & !xreq & held & !xack_sync.second & ready_seen;
    sync_step(xack_sync, xack, late_ack);
    sync_step(ready_sync, core_ready, late_ready);
    if resp_fresh then
      word := TORN;
    else
      word := resp;
    end;
    resp_fresh := false;

    -- both resets together clear xreq through cut_off (or ack_seen). The RTL also clears it
    -- on reg_rst while ready is seen low, which in two-valued logic is the same: with ready low
    -- a high xreq is dropped by ack_seen or cut_off, and a low one cannot rise during reg_rst
    if ack_seen | cut_off then
      cover "crossing cleared with both resets asserted" reg_rst & cut_off;
      xreq := false;
    elsif resend then
      cover "request sent again after a core reset" true;
      xreq := true;
    elsif take then
      xreq := true;
      xword := pin_word;
      xword_fresh := true;
    end;

    if reg_rst then
      reg_ack := false;
      reg_rdata := JUNK;
    elsif ack_seen & held then
      if !pin_req then
        error "reg_ack for a requester that has no request";
      end;
      if word != pin_word then
        error "pin handshake completed with data from another request";
      end;
      if !answered[pin_word] then
        error "reg_ack before the core answered";
      end;
      reg_ack := true;
      reg_rdata := word;
      status[pin_word] := DONE;
    elsif !pin_req then
      reg_ack := false;
    end;
    cover "handshake cut by a register-port reset completed without reg_ack" ack_seen & !held;

    if reg_rst then
      held := false;
    elsif ack_seen then
      held := false;
    elsif take then
      held := true;
    end;

    if reg_rst then
      if reg_rst_ticks < REG_RESET_EDGES then
        reg_rst_ticks := reg_rst_ticks + 1;
      end;
    elsif pin_req & !reg_ack & !rst then
      if waited = WAIT_BOUND then
        error "open request not answered within the bound";
      end;
      waited := waited + 1;
    else
      waited := 0;
    end;

    if xreq != xreq_before then
      xreq_sync.fresh := true;
    end;
    clk_run := 0;
  end;
end;

invariant "reg_ack only toward an open pin handshake"
  reg_ack -> (pin_req | pin_wait_low | reg_rst);
