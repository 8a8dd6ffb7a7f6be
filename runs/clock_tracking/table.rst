================================ ============ ==== ====== ======================== ================= =========== =============== ===============
sampling                         offset (ppm) runs frames worst deviation (pixels) min / max (words) settling    final FFW (ppm) under/overflows
================================ ============ ==== ====== ======================== ================= =========== =============== ===============
first active pixel, active lines +500         3    10     179                      189 / 315         4.6 ms      +500.0          0
first active pixel, active lines -500         3    10     195                      183 / 309         4.4 ms      -500.0          0
HS, every line                   +500         1    10     344                      190 / 385         not settled +500.1          0
HS, every line                   -500         1    10     283                      188 / 362         not settled -500.0          0
================================ ============ ==== ====== ======================== ================= =========== =============== ===============
