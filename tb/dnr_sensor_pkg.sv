// Reading levels that a bench sets for the thermal sensor model.
package dnr_sensor_pkg;

  logic [11:0] level [16];

endpackage
