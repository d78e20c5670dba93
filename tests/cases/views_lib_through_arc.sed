# Give cov_ready an arc straight from cov_valid
/^    pin("cov_ready") {$/a\
      timing() {\
        related_pin : "cov_valid";\
        timing_sense : positive_unate;\
        cell_rise(scalar) {\
          values("0.5");\
        }\
        rise_transition(scalar) {\
          values("0.1");\
        }\
        cell_fall(scalar) {\
          values("0.5");\
        }\
        fall_transition(scalar) {\
          values("0.1");\
        }\
      }
