bc62af2c9e2bccc5dcba33b903ebb0ca  build/acq_lane/final.v
57500b255f8453f0ae94db8d41e3ec99  build/acq_capture/final.v
8ba079c929b6934e183ec16b9ffaa5bf  build/acq_top/final.v
