========== ======================== ================= ================================ ============ ==== ====== ======================== ================= =========== =============== ===============
link (MHz) traffic                  run-ahead (bytes) sampling                         offset (ppm) runs frames worst deviation (pixels) min / max (words) settling    final FFW (ppm) under/overflows
========== ======================== ================= ================================ ============ ==== ====== ======================== ================= =========== =============== ===============
117.5      back to back             859               first active pixel, active lines +500         3    10     179                      189 / 315         4.6 ms      +500.0          0
117.5      back to back             864               first active pixel, active lines -500         3    10     195                      183 / 309         4.4 ms      -500.0          0
117.5      back to back             859               HS, every line                   +500         1    10     344                      190 / 385         not settled +500.1          0
117.5      back to back             864               HS, every line                   -500         1    10     283                      188 / 362         not settled -500.0          0
156.25     back to back             2074              first active pixel, active lines +500         3    10     421                      128 / 414         4.3 ms      +501.2          0
156.25     back to back             2078              first active pixel, active lines -500         3    10     411                      123 / 410         4.0 ms      -500.1          0
156.25     back to back             2074              HS, every line                   +500         1    10     613                      129 / 486         not settled +500.1          0
156.25     back to back             2078              HS, every line                   -500         1    10     549                      128 / 462         not settled -499.9          0
156.25     paced                    626               first active pixel, active lines +500         3    10     187                      196 / 326         4.4 ms      +498.6          0
156.25     paced                    626               first active pixel, active lines -500         3    10     173                      192 / 321         4.0 ms      -500.0          0
156.25     paced                    626               HS, every line                   +500         1    10     355                      198 / 389         not settled +500.1          0
156.25     paced                    626               HS, every line                   -500         1    10     291                      197 / 365         not settled -500.0          0
156.25     paced, 1,140 bytes early 1019              first active pixel, active lines +500         3    10     275                      153 / 326         4.2 ms      +501.3          0
156.25     paced, 1,140 bytes early 1019              first active pixel, active lines -500         3    10     288                      148 / 321         4.0 ms      -500.1          0
========== ======================== ================= ================================ ============ ==== ====== ======================== ================= =========== =============== ===============
