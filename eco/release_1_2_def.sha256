051bb0eb2116dd5b7a1b325ecd52153f2f7dcc3f0fe3c26c4a1ca4861295f2d8  build/cfp/final/cfp.def
