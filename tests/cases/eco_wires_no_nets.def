VERSION 5.8 ;
DESIGN eco_case ;
END DESIGN
