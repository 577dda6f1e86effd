/* ------------------------------------------------------------------
 * restricted_bad.lib    Restricted library with planted faults
 * ------------------------------------------------------------------ */

library (restricted_sample) {
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  cell (INVxp33_ASAP7_75t_SL) {
    area : 0.1;
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(!A)";
    }
  }
  cell (NAND3xp33_ASAP7_75t_R) {
    area : 0.1;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (C) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(!A) + (!B) + (!C)";
    }
  }
  cell (AO333x2_ASAP7_75t_R) {
    area : 0.1;
    pin (A1) {
      direction : input;
    }
    pin (A2) {
      direction : input;
    }
    pin (A3) {
      direction : input;
    }
    pin (B1) {
      direction : input;
    }
    pin (B2) {
      direction : input;
    }
    pin (B3) {
      direction : input;
    }
    pin (C1) {
      direction : input;
    }
    pin (C2) {
      direction : input;
    }
    pin (C3) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(A1 * A2 * A3) + (B1 * B2 * B3) + (C1 * C2 * C3)";
    }
  }
  cell (DFFHQNx1_ASAP7_75t_SL) {
    area : 0.1;
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (D) {
      direction : input;
    }
    pin (QN) {
      direction : output;
      function : "IQN";
    }
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
  }
  cell (DFFHQNx1_ASAP7_75t_R) {
    area : 0.1;
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (D) {
      direction : input;
    }
    pin (QN) {
      direction : output;
      function : "IQN";
    }
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
  }
  cell (DFFHQx4_ASAP7_75t_R) {
    area : 0.1;
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (D) {
      direction : input;
    }
    pin (Q) {
      direction : output;
      function : "IQ";
    }
    ff (IQ,IQN) {
      clocked_on : "CLK";
      next_state : "D";
    }
  }
  cell (SDFHx1_ASAP7_75t_R) {
    area : 0.1;
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (D) {
      direction : input;
    }
    pin (SE) {
      direction : input;
    }
    pin (SI) {
      direction : input;
    }
    pin (QN) {
      direction : output;
      function : "IQN";
    }
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "(!D * !SE) + (!D * !SI) + (SE * !SI)";
    }
  }
}
