library(case_ram_16x8) {
    time_unit : "1ns";
    voltage_unit : "1V";
    current_unit : "1uA";
    leakage_power_unit : "1uW";
    capacitive_load_unit (1,pf);
    nom_voltage : 0.7;

    power_lut_template(case_ram_clock_energy) {
        variable_1 : input_transition_time;
        index_1 ("0.01, 0.2");
    }

    cell(case_ram_16x8) {
        area : 120.0;
        pin(clk) {
            direction : input;
            capacitance : 0.02;
            clock : true;
            internal_power() {
                rise_power(case_ram_clock_energy) {
                    index_1 ("0.01, 0.2");
                    values ("0.5, 0.5")
                }
                fall_power(case_ram_clock_energy) {
                    index_1 ("0.01, 0.2");
                    values ("0.5, 0.5")
                }
            }
        }
        pin(ce_in) {
            direction : input;
            capacitance : 0.005;
        }
        cell_leakage_power : 50.0;
    }
}
