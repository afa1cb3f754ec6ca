// the reference model with ERROR 5, the end of a write task whose program the die failed
class die_failure_model extends reference_model;
  bit failure_allowed [32] = '{default: 0};
  int die_failures = 0;

  function new(input flash_store die_store);
    super.new(die_store);
  endfunction

  function task_entry response(input int word0, input int value);
    int tag = word0[7:0];
    task_entry entry;
    if (word0[15:12] != RSP_ERROR || value != 5 || tag > 31)
      return super.response(word0, value);
    responses++;
    entry = by_tag[tag];
    if (entry == null || !entry.write || entry.state != TASK_ACTIVE || !failure_allowed[tag]) begin
      fail($sformatf("ERROR 5 for tag %0d, which holds no write task the die was made to fail", tag));
      return null;
    end
    die_failures++;
    entry.state = TASK_ENDED;
    entry.error2_allowed = 1;
    by_tag[tag] = null;
    return entry;
  endfunction
endclass
