  // lock loss inside a block

  // counter copies and lane status before the frl reset

  // hreadyout and hresp as hresetn falls

  // apply near an mtp start

  task automatic directed_test(input string name);
    case (name)
      // lock loss inside a block
      // counter copies and lane status before the frl reset
      // hreadyout and hresp as hresetn falls
      // apply near an mtp start
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask
