-- APB to core request and acknowledge handshake with both resets

-- Each side clocks in a rule of its own, so every interleaving is explored

const
  TRANSFERS: 3;

type
  tag_t: 0..TRANSFERS;
  value_t: 0..2;
  kind_t: enum { write, read };
  apb_state_t: enum { idle, requesting };

var
  -- pclk side
  apb_reset: boolean;
  apb_state: apb_state_t;
  request: boolean;
  hold_kind: kind_t;
  hold_value: value_t;
  hold_tag: tag_t;
  ack_stage1: boolean;
  ack_stage2: boolean;
  core_reset_stage1: boolean;
  core_reset_stage2: boolean;
  issued: tag_t;
  completed: tag_t;

  -- core side
  core_reset: boolean;
  request_stage1: boolean;
  request_stage2: boolean;
  acknowledge: boolean;
  register: value_t;
  read_value: value_t;
  done_tag: tag_t;

-- Start with both domains in reset
startstate
begin
  apb_reset := true;
  apb_state := idle;
  request := false;
  hold_kind := write;
  hold_value := 0;
  hold_tag := 0;
  ack_stage1 := false;
  ack_stage2 := false;
  core_reset_stage1 := true;
  core_reset_stage2 := true;
  issued := 0;
  completed := 0;
  core_reset := true;
  request_stage1 := false;
  request_stage2 := false;
  acknowledge := false;
  register := 0;
  read_value := 0;
  done_tag := 0;
end;

-- Start a transfer on the pclk side
ruleset kind: kind_t; value: value_t do
  rule "apb start"
    !apb_reset & apb_state = idle & issued < TRANSFERS & value != 0 & !ack_stage2 & !core_reset_stage2
  ==>
  begin
    assert !acknowledge | core_reset "new request while an older acknowledge is still high";
    issued := issued + 1;
    hold_kind := kind;
    hold_value := value;
    hold_tag := issued;
    request := true;
    apb_state := requesting;
  end;
endruleset;

-- Clock the pclk side
rule "pclk edge"
  !apb_reset
==>
begin
  if apb_state = requesting & core_reset_stage2 then
    completed := hold_tag;
    request := false;
    apb_state := idle;
  elsif apb_state = requesting & ack_stage2 then
    assert done_tag = hold_tag "transfer completed against a stale acknowledge";
    completed := hold_tag;
    request := false;
    apb_state := idle;
  endif;
  ack_stage2 := ack_stage1;
  ack_stage1 := acknowledge;
  core_reset_stage2 := core_reset_stage1;
  core_reset_stage1 := core_reset;
end;

-- Clock the core side
rule "clk edge"
  !core_reset
==>
begin
  if request_stage2 & !acknowledge then
    assert hold_tag > completed "a completed transfer is executed again";
    if hold_kind = write then
      register := hold_value;
    else
      read_value := register;
    endif;
    done_tag := hold_tag;
    acknowledge := true;
  elsif !request_stage2 & acknowledge then
    acknowledge := false;
  endif;
  request_stage2 := request_stage1;
  request_stage1 := request;
end;

-- Assert presetn at any time
rule "presetn assert"
  !apb_reset
==>
begin
  apb_reset := true;
  request := false;
  apb_state := idle;
  ack_stage1 := false;
  ack_stage2 := false;
  core_reset_stage1 := true;
  core_reset_stage2 := true;
end;

-- Release presetn once its minimum length has passed
rule "presetn release"
  apb_reset & (core_reset | !request_stage1 & !request_stage2 & !acknowledge)
==>
begin
  apb_reset := false;
end;

-- Assert rst_n at any time
rule "rst_n assert"
  !core_reset
==>
begin
  core_reset := true;
  request_stage1 := false;
  request_stage2 := false;
  acknowledge := false;
  register := 0;
end;

-- Release rst_n once the pclk side has seen it
rule "rst_n release"
  core_reset & (apb_reset | core_reset_stage2 & apb_state = idle)
==>
begin
  core_reset := false;
end;
