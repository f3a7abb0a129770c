e812eecd3b750cc10686b162bce3486d2e3c695a53a47a741ba55a58364e1562  build/cfp/final/cfp.def
