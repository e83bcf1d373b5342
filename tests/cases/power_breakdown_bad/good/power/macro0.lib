library (tap_bank_case) {
    time_unit : "1ns";
    voltage_unit : "1V";
    current_unit : "1uA";
    leakage_power_unit : "1uW";
    capacitive_load_unit (1,pf);
    power_lut_template(energy_template) {
        variable_1 : input_transition_time;
        index_1 ("1000, 1001");
    }
    cell(fakeregfile_64x64) {
        cell_leakage_power : 128.900;
        pin(rclk) {
            direction : input;
            clock : true;
            internal_power() {
                rise_power(energy_template) {
                    index_1 ("0.009, 0.227");
                    values ("1.345, 1.345")
                }
                fall_power(energy_template) {
                    index_1 ("0.009, 0.227");
                    values ("1.345, 1.345")
                }
            }
        }
        pin(wclk) {
            direction : input;
            clock : true;
            internal_power() {
                rise_power(energy_template) {
                    index_1 ("0.009, 0.227");
                    values ("1.345, 1.345")
                }
                fall_power(energy_template) {
                    index_1 ("0.009, 0.227");
                    values ("1.345, 1.345")
                }
            }
        }
        pin(ren_in) {
            direction : input;
            internal_power() {
                rise_power(energy_template) {
                    index_1 ("0.009, 0.227");
                    values ("0.013, 0.013")
                }
                fall_power(energy_template) {
                    index_1 ("0.009, 0.227");
                    values ("0.013, 0.013")
                }
            }
        }
        pin(wen_in) {
            direction : input;
            internal_power() {
                when : "(wen_in)";
                rise_power(energy_template) {
                    index_1 ("0.009, 0.227");
                    values ("0.013, 0.013")
                }
                fall_power(energy_template) {
                    index_1 ("0.009, 0.227");
                    values ("0.013, 0.013")
                }
            }
            internal_power() {
                when : "(! (wen_in) )";
                rise_power(energy_template) {
                    index_1 ("0.009, 0.227");
                    values ("0.013, 0.013")
                }
                fall_power(energy_template) {
                    index_1 ("0.009, 0.227");
                    values ("0.013, 0.013")
                }
            }
        }
    }
}
