{
  "comment": "ECO 3 in the spare mix, on release 2.0's netlist. state[1:0]: IDLE 00, WAIT_ACK 01, CAPTURE 10, WAIT_RELEASE 11.",
  "nets": {
    "net4600": "rebuffer4600/Y",
    "u_cfg_core._0663_": "u_cfg_core._1049_/Y",
    "u_cfg_core._0282_": "u_cfg_core.u_ack_sync.q$_DFF_P_/QN",
    "_0659_": "u_cfg_core.req$_DFFE_PP_/QN",
    "_1615_": "_2002_/Y",
    "u_cfg_core._0301_": "u_cfg_core._0687_/Y",
    "u_cfg_core._0652_": "u_cfg_core._1038_/Y",
    "u_cfg_core._0667_": "u_cfg_core._1053_/Y"
  },
  "flops": [
    {"name": "ack_fresh", "master": "SDFHx1_ASAP7_75t_R", "function": "u_cfg_core.ack_fresh",
     "pins": {"D": "eco3_fresh_next", "QN": "eco3_fresh_n"}}
  ],
  "gates": [
    {"name": "fresh", "master": "INVx2_ASAP7_75t_L", "function": "ack_fresh = ~QN",
     "pins": {"A": "eco3_fresh_n", "Y": "eco3_fresh"}},
    {"name": "fresh_next", "master": "AO32x1_ASAP7_75t_L", "function": "rst & ack & ~req | rst & ack_fresh",
     "pins": {"A1": "net4600", "A2": "u_cfg_core._0663_", "A3": "_0659_", "B1": "net4600", "B2": "eco3_fresh",
              "Y": "eco3_fresh_next"}},
    {"name": "capture", "master": "OA21x2_ASAP7_75t_L", "function": "(state[1] | ack_fresh) & y",
     "pins": {"A1": "u_cfg_core._0301_", "A2": "eco3_fresh", "B": "u_cfg_core._0652_", "Y": "eco3_capture"}},
    {"name": "request", "master": "OA21x2_ASAP7_75t_L", "function": "(~(WAIT_ACK & ack) | ack_fresh) & req",
     "pins": {"A1": "u_cfg_core._0667_", "A2": "eco3_fresh", "B": "_1615_", "Y": "eco3_request"}}
  ],
  "order": ["capture", "request", "fresh_next", "fresh", "ack_fresh"],
  "moves": [
    {"inst": "u_cfg_core._1054_", "pin": "B2", "from": "u_cfg_core._0652_", "to": "eco3_capture"},
    {"inst": "u_cfg_core._1062_", "pin": "A1", "from": "_1615_", "to": "eco3_request"}
  ]
}
