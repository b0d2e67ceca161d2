0,/clock : true;/{/clock : true;/d}
